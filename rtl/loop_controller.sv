// Threshold and gain loop, run once per accepted subframe strobe.
//
// An accepted strobe swaps the histogram bank, closes the meter channel and latches the subframe's sample
// count, input power and dropped peaks. We then form N * CCDF_PROB >> 16 with a serial multiplier and sweep the
// old histogram bank from bin 255 down, taking the first bin whose running sum exceeds that bound as the
// measured bin. A short decision pipeline steps the threshold and gain within their bounds and writes the
// subframe's record to the log. Strobes that arrive while this runs, or during the histogram's clear pass after
// reset, are ignored and flagged.
module loop_controller (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sf_strobe,
    input  logic        se_y,
    output logic        strobe_accepted,

    input  logic [31:0] power_total,
    output logic        power_clear,
    input  logic [7:0]  dropped_in_subframe,
    output logic        dropped_clear,

    input  logic [31:0] p_lower,
    input  logic [31:0] p_upper,
    input  logic        lower_valid,
    input  logic        upper_valid,
    input  logic        lower_stored,
    input  logic        upper_stored,

    output logic        sweep_read,
    output logic [7:0]  sweep_address,
    output logic        sweep_clear,
    input  logic [31:0] sweep_data,
    input  logic        drain_busy,
    input  logic        clear_busy,

    input  logic        loop_enable,
    input  logic        meter_enable,
    input  logic [15:0] threshold,
    input  logic [11:0] gain,
    input  logic [15:0] t_min,
    input  logic [15:0] t_max,
    input  logic [11:0] g_min,
    input  logic [11:0] g_max,
    input  logic [15:0] t_step_max,
    input  logic [11:0] g_step,
    input  logic [15:0] ccdf_prob,
    input  logic [7:0]  m_target,
    input  logic [31:0] aclr_limit,
    input  logic [3:0]  jump_shift,
    input  logic [3:0]  aclr_margin,
    input  logic        commit,
    input  logic        strobe_missed_clear,

    output logic        step_valid,
    output logic [15:0] threshold_next,
    output logic [11:0] gain_next,

    output logic        bank_sel,
    output logic        pulses_valid,
    output logic        commit_pending,
    output logic        strobe_missed,
    output logic        sweep_busy,

    output logic [31:0] p_in,
    output logic [7:0]  measured_bin,
    output logic [15:0] subframe_number,

    output logic        log_write,
    output logic [5:0]  log_address,
    output logic [63:0] log_write_data
);

    typedef enum logic [2:0] {
        IDLE,
        MULTIPLY,
        SWEEP,
        FINISH,
        DECIDE,
        LOG
    } state_t;

    state_t      state;
    logic        strobe_q;
    logic        started;
    logic        first_subframe;

    logic [31:0] sample_count;
    logic [31:0] subframe_samples;
    logic [31:0] p_in_prev;
    logic [7:0]  dropped;
    logic [15:0] subframe_count;

    logic [3:0]  multiply_bit;
    logic [31:0] count_bound;
    logic [32:0] multiply_sum;

    logic        read_delay;
    logic        data_valid;
    logic [7:0]  data_bin;
    logic [32:0] cumulative_sum;
    logic [31:0] cumulative;
    logic        cumulative_valid;
    logic [7:0]  cumulative_bin;
    logic        found;
    logic [7:0]  sweep_bin;

    logic [1:0]  decide_step;
    logic        skipped;
    logic        aclr_valid;
    logic        lower_fresh;
    logic        upper_fresh;
    logic        stale;
    logic        meter_on;
    logic        aclr_over;
    logic        hold;
    logic        no_power;
    logic        above;
    logic        below;
    logic [7:0]  distance;
    logic [31:0] jump;
    logic [31:0] near_bound;
    logic        aclr_near;
    logic [15:0] threshold_step;
    logic [17:0] threshold_sum;
    logic [13:0] gain_sum;
    logic        step_taken;

    logic        counted;
    logic [15:0] distance_step;
    logic        raise_threshold;
    logic        lower_gain;
    logic        raise_gain;

    // strobe acceptance
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_q <= 1'b0;
        end else begin
            strobe_q <= sf_strobe;
        end
    end

    assign sweep_busy      = (state != IDLE);
    assign strobe_accepted = strobe_q && !sweep_busy && !clear_busy;
    assign power_clear     = strobe_accepted;
    assign dropped_clear   = strobe_accepted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_missed <= 1'b0;
        end else if (strobe_q && (sweep_busy || clear_busy)) begin
            strobe_missed <= 1'b1;
        end else if (strobe_missed_clear) begin
            strobe_missed <= 1'b0;
        end
    end

    // pulse bank commit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
            bank_sel       <= 1'b0;
            pulses_valid   <= 1'b0;
        end else begin
            if (commit) begin
                commit_pending <= 1'b1;
            end else if (strobe_accepted) begin
                commit_pending <= 1'b0;
            end
            if (strobe_accepted && commit_pending) begin
                bank_sel     <= !bank_sel;
                pulses_valid <= 1'b1;
            end
        end
    end

    // output samples of the subframe
    // Samples that arrive during the histogram's clear pass are left out, as the histogram leaves them out.
    assign counted = se_y && !clear_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 32'd0;
        end else if (strobe_accepted) begin
            sample_count <= {31'd0, counted};
        end else if (counted && (sample_count != 32'hFFFF_FFFF)) begin
            sample_count <= sample_count + 32'd1;
        end
    end

    // subframe values at the strobe
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            subframe_samples <= 32'd0;
            p_in             <= 32'd0;
            p_in_prev        <= 32'd0;
            dropped          <= 8'd0;
            started          <= 1'b0;
            first_subframe   <= 1'b0;
        end else if (strobe_accepted) begin
            subframe_samples <= sample_count;
            p_in             <= power_total;
            p_in_prev        <= p_in;
            dropped          <= dropped_in_subframe;
            started          <= 1'b1;
            first_subframe   <= !started;
        end
    end

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            multiply_bit  <= 4'd0;
            sweep_address <= 8'd0;
            decide_step   <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (strobe_accepted) begin
                        state         <= MULTIPLY;
                        multiply_bit  <= 4'd0;
                        sweep_address <= 8'd255;
                    end
                end
                MULTIPLY: begin
                    multiply_bit <= multiply_bit + 4'd1;
                    if (multiply_bit == 4'd15) begin
                        state <= SWEEP;
                    end
                end
                SWEEP: begin
                    if (sweep_read) begin
                        sweep_address <= sweep_address - 8'd1;
                        if (sweep_address == 8'd0) begin
                            state <= FINISH;
                        end
                    end
                end
                FINISH: begin
                    if (!read_delay && !data_valid && !cumulative_valid) begin
                        state       <= DECIDE;
                        decide_step <= 2'd0;
                    end
                end
                DECIDE: begin
                    decide_step <= decide_step + 2'd1;
                    if (decide_step == 2'd3) begin
                        state <= LOG;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // count bound N * CCDF_PROB >> 16, one multiplier bit per cycle from the lsb
    // Each step adds the sample count for a set bit and halves the sum. The halving drops exactly the bits
    // below 2^16 of the full product, so the result is the floor that the bound asks for.
    assign multiply_sum = {1'b0, count_bound} + (ccdf_prob[multiply_bit] ? {1'b0, subframe_samples} : 33'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_bound <= 32'd0;
        end else if (strobe_accepted) begin
            count_bound <= 32'd0;
        end else if (state == MULTIPLY) begin
            count_bound <= 32'(multiply_sum >> 1);
        end
    end

    // jump bound P_IN_prev >> JUMP_SHIFT, one bit per multiply cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jump <= 32'd0;
        end else if (strobe_accepted) begin
            jump <= p_in;
        end else if ((state == MULTIPLY) && (multiply_bit < jump_shift)) begin
            jump <= jump >> 1;
        end
    end

    // near band ACLR_LIMIT - (ACLR_LIMIT >> ACLR_MARGIN), shifted like the jump bound
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            near_bound <= 32'd0;
        end else if (strobe_accepted) begin
            near_bound <= aclr_limit;
        end else if ((state == MULTIPLY) && (multiply_bit < aclr_margin)) begin
            near_bound <= near_bound >> 1;
        end else if ((state == DECIDE) && (decide_step == 2'd0)) begin
            near_bound <= aclr_limit - near_bound;
        end
    end

    // histogram reads, bins 255 down to 0, each cleared behind its read
    // The pipeline of the old bank has always drained by the end of the multiply, so the wait on drain_busy
    // costs no cycles in practice.
    assign sweep_read  = (state == SWEEP) && !drain_busy;
    assign sweep_clear = sweep_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_delay <= sweep_read;
            data_valid <= read_delay;
        end
    end

    // running sum, saturating
    assign cumulative_sum = {1'b0, cumulative} + {1'b0, sweep_data};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cumulative       <= 32'd0;
            cumulative_valid <= 1'b0;
            cumulative_bin   <= 8'd0;
            data_bin         <= 8'd0;
        end else begin
            cumulative_valid <= data_valid;
            if (strobe_accepted) begin
                cumulative <= 32'd0;
                data_bin   <= 8'd255;
            end else if (data_valid) begin
                cumulative     <= cumulative_sum[32] ? 32'hFFFF_FFFF : cumulative_sum[31:0];
                cumulative_bin <= data_bin;
                data_bin       <= data_bin - 8'd1;
            end
        end
    end

    // first bin above the bound, bin 0 if none
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found     <= 1'b0;
            sweep_bin <= 8'd0;
        end else if (strobe_accepted) begin
            found <= 1'b0;
        end else if (cumulative_valid && !found) begin
            found     <= cumulative > count_bound;
            sweep_bin <= cumulative_bin;
        end
    end

    // channels measured since the last step
    // A step answers to the larger channel only once that channel has been measured with the last step in
    // place. Otherwise each measurement drives two steps, one on a stale value, and the loop jumps across the
    // margin below the limit and cycles. With the meter off no channel is measured again, so the rule then
    // stands aside.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lower_fresh <= 1'b0;
            upper_fresh <= 1'b0;
        end else if (step_valid) begin
            lower_fresh <= 1'b0;
            upper_fresh <= 1'b0;
        end else begin
            if (lower_stored) begin
                lower_fresh <= 1'b1;
            end
            if (upper_stored) begin
                upper_fresh <= 1'b1;
            end
        end
    end

    // decision, step 0
    // With the meter off nothing renews the stored channel powers, so neither the limit nor its margin
    // applies and the loop steps on the CCDF alone.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skipped    <= 1'b0;
            aclr_valid <= 1'b0;
            stale      <= 1'b0;
            meter_on   <= 1'b0;
            aclr_over  <= 1'b0;
            above      <= 1'b0;
            below      <= 1'b0;
            distance   <= 8'd0;
        end else if ((state == DECIDE) && (decide_step == 2'd0)) begin
            skipped    <= first_subframe || !loop_enable;
            aclr_valid <= lower_valid && upper_valid;
            stale      <= meter_enable && lower_valid && upper_valid
                       && ((p_lower >= p_upper) ? !lower_fresh : !upper_fresh);
            meter_on   <= meter_enable;
            aclr_over  <= meter_enable && lower_valid && upper_valid
                       && ((p_lower > aclr_limit) || (p_upper > aclr_limit));
            above      <= sweep_bin > m_target;
            below      <= sweep_bin < m_target;
            distance   <= (sweep_bin > m_target) ? (sweep_bin - m_target) : (m_target - sweep_bin);
        end
    end

    // decision, step 1
    // A channel close under its limit blocks the step that lowers the threshold, because that step would push
    // the channel over again and the loop would swing between two settings.
    assign distance_step = {2'b00, distance, 6'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold           <= 1'b0;
            no_power       <= 1'b0;
            aclr_near      <= 1'b0;
            threshold_step <= 16'd0;
        end else if ((state == DECIDE) && (decide_step == 2'd1)) begin
            aclr_near <= meter_on && aclr_valid && ((p_lower > near_bound) || (p_upper > near_bound));
            no_power  <= p_in == 32'd0;
            hold <= (p_in_prev != 32'd0)
                 && (({1'b0, p_in} > ({1'b0, p_in_prev} + {1'b0, jump})) || (p_in < (p_in_prev - jump)));
            if (aclr_over || (distance_step > t_step_max)) begin
                threshold_step <= t_step_max;
            end else begin
                threshold_step <= distance_step;
            end
        end
    end

    // decision, step 2
    assign raise_threshold = aclr_over || below;
    assign lower_gain      = aclr_over;
    assign raise_gain      = !aclr_over && above;

    // A subframe without input power takes no step, since its empty histogram reads as M = 0 and would
    // raise T on every idle subframe.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_taken <= 1'b0;
        end else if ((state == DECIDE) && (decide_step == 2'd2)) begin
            step_taken <= !skipped && !hold && !no_power && !(stale && (aclr_over || above))
                       && (aclr_over || (above && !aclr_near) || below);
        end
    end

    // step and bounds, in the log cycle
    // The step starts from T and G as they stand in the log cycle, so that a ring write landing while the
    // decision runs is its base. Only a write in the step's own cycle is lost, to the step.
    assign threshold_sum = raise_threshold ? ({2'b00, threshold} + {2'b00, threshold_step})
                                           : ({2'b00, threshold} - {2'b00, threshold_step});
    assign gain_sum      = lower_gain ? ({2'b00, gain} - {2'b00, g_step}) : ({2'b00, gain} + {2'b00, g_step});

    always_comb begin
        if (!step_taken) begin
            threshold_next = threshold;
        end else if (raise_threshold) begin
            threshold_next = ($signed(threshold_sum) > $signed({2'b00, t_max})) ? t_max : threshold_sum[15:0];
        end else begin
            threshold_next = ($signed(threshold_sum) < $signed({2'b00, t_min})) ? t_min : threshold_sum[15:0];
        end
        if (!step_taken || !(lower_gain || raise_gain)) begin
            gain_next = gain;
        end else if (lower_gain) begin
            gain_next = ($signed(gain_sum) < $signed({2'b00, g_min})) ? g_min : gain_sum[11:0];
        end else begin
            gain_next = ($signed(gain_sum) > $signed({2'b00, g_max})) ? g_max : gain_sum[11:0];
        end
    end

    // log record and published result
    assign step_valid     = (state == LOG) && step_taken;
    assign log_write      = (state == LOG);
    assign log_address    = subframe_count[5:0];
    assign log_write_data = {threshold_next, gain_next, sweep_bin, hold, aclr_over, aclr_valid, skipped,
                             dropped, subframe_count};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            subframe_count  <= 16'd0;
            subframe_number <= 16'd0;
            measured_bin    <= 8'd0;
        end else if (state == LOG) begin
            subframe_count  <= subframe_count + 16'd1;
            subframe_number <= subframe_count;
            measured_bin    <= sweep_bin;
        end
    end

endmodule
