// Adjacent-channel power meter, lower and upper channel on alternate subframes.
//
// We shift the output samples by the NCO so that the measured channel lands at zero frequency, integrate and
// dump over 16 samples, and add the power of each dump to a saturating sum for the subframe. The mixer takes the
// top 12 bits of each sample and forms the complex product with three multipliers. An accepted strobe stores
// the sum for the channel just measured and switches to the other channel, the lower one first after reset. The
// meter runs on a gated clock that stops while it is disabled and opens for the strobe.
module aclr_meter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        se_y,
    input  logic [31:0] y,
    input  logic [15:0] nco_freq,
    input  logic        meter_enable,
    input  logic        strobe,

    output logic [31:0] p_lower,
    output logic [31:0] p_upper,
    output logic        lower_valid,
    output logic        upper_valid,
    output logic        lower_stored,
    output logic        upper_stored
);

    logic        meter_clk;
    logic [7:1]  strobe_delay;
    logic [7:1]  store_delay;
    logic        upper_channel;
    logic        take;
    logic        sample_upper;

    logic [15:0] phase;
    logic        sample_valid;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic [12:0] sample_sum;
    logic [11:0] cosine;
    logic [12:0] cosine_plus;
    logic [12:0] cosine_minus;

    logic        product_valid;
    logic [24:0] product_common;
    logic [24:0] product_i;
    logic [24:0] product_q;

    logic        shifted_valid;
    logic [16:0] shifted_i;
    logic [16:0] shifted_q;

    logic [3:0]  dump_count;
    logic [20:0] integral_i;
    logic [20:0] integral_q;
    logic        dump_ready;
    logic        dump_second;
    logic [16:0] dump_i;
    logic [16:0] dump_q;

    logic        square_valid;
    logic        square_first;
    logic [32:0] square;
    logic        energy_valid;
    logic [32:0] energy;
    logic [31:0] power;

    logic [11:0] truncated_i;
    logic [11:0] truncated_q;
    logic [5:0]  angle_fine;
    logic [10:0] cosine_magnitude;
    logic        cosine_negative;
    logic [11:0] pair_sum;
    logic [11:0] pair_difference;
    logic [12:0] leading_term;
    logic [12:0] trailing_term;
    logic [12:0] angle_plus;
    logic [12:0] angle_minus;
    logic signed [24:0] mix_common;
    logic signed [24:0] mix_i;
    logic signed [24:0] mix_q;
    logic [24:0] sum_i;
    logic [24:0] sum_q;
    logic [20:0] integral_i_next;
    logic [20:0] integral_q_next;
    logic signed [32:0] square_product;
    logic [32:0] power_sum;

    // Quarter-wave table, round(2047 * sin(pi / 2 * (index + 0.5) / 64)). The half-step offset makes the
    // mirrored quadrants use the same 64 entries, with no entry at exactly 90 degrees.
    function automatic logic [10:0] quarter_sine(input logic [5:0] index);
        logic [10:0] value;
        case (index)
            6'd0:  value = 11'd25;
            6'd1:  value = 11'd75;
            6'd2:  value = 11'd126;
            6'd3:  value = 11'd176;
            6'd4:  value = 11'd226;
            6'd5:  value = 11'd275;
            6'd6:  value = 11'd325;
            6'd7:  value = 11'd375;
            6'd8:  value = 11'd424;
            6'd9:  value = 11'd473;
            6'd10: value = 11'd522;
            6'd11: value = 11'd570;
            6'd12: value = 11'd618;
            6'd13: value = 11'd666;
            6'd14: value = 11'd713;
            6'd15: value = 11'd760;
            6'd16: value = 11'd807;
            6'd17: value = 11'd852;
            6'd18: value = 11'd898;
            6'd19: value = 11'd943;
            6'd20: value = 11'd987;
            6'd21: value = 11'd1031;
            6'd22: value = 11'd1074;
            6'd23: value = 11'd1116;
            6'd24: value = 11'd1158;
            6'd25: value = 11'd1199;
            6'd26: value = 11'd1239;
            6'd27: value = 11'd1279;
            6'd28: value = 11'd1318;
            6'd29: value = 11'd1356;
            6'd30: value = 11'd1393;
            6'd31: value = 11'd1430;
            6'd32: value = 11'd1465;
            6'd33: value = 11'd1500;
            6'd34: value = 11'd1533;
            6'd35: value = 11'd1566;
            6'd36: value = 11'd1598;
            6'd37: value = 11'd1629;
            6'd38: value = 11'd1659;
            6'd39: value = 11'd1688;
            6'd40: value = 11'd1716;
            6'd41: value = 11'd1743;
            6'd42: value = 11'd1769;
            6'd43: value = 11'd1793;
            6'd44: value = 11'd1817;
            6'd45: value = 11'd1840;
            6'd46: value = 11'd1861;
            6'd47: value = 11'd1881;
            6'd48: value = 11'd1901;
            6'd49: value = 11'd1919;
            6'd50: value = 11'd1936;
            6'd51: value = 11'd1951;
            6'd52: value = 11'd1966;
            6'd53: value = 11'd1979;
            6'd54: value = 11'd1992;
            6'd55: value = 11'd2003;
            6'd56: value = 11'd2012;
            6'd57: value = 11'd2021;
            6'd58: value = 11'd2028;
            6'd59: value = 11'd2035;
            6'd60: value = 11'd2039;
            6'd61: value = 11'd2043;
            6'd62: value = 11'd2046;
            default: value = 11'd2047;
        endcase
        return value;
    endfunction

    // strobe along the pipeline
    // Blocks already in the pipeline at a strobe belong to the finished channel, so the integrator restarts
    // when the strobe reaches its stage, and the sum is stored once the last such block has been added.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_delay <= '0;
            store_delay  <= '0;
        end else begin
            strobe_delay <= {strobe_delay[6:1], strobe};
            store_delay  <= {store_delay[6:1], strobe && meter_enable};
        end
    end

    // clock gate
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (meter_enable || strobe || (|strobe_delay)),
        .test_enable (scan_en),
        .gated_clk   (meter_clk)
    );

    // channel and stored powers
    // A disabled meter stores nothing, so that a channel it did not measure is never taken as valid. The
    // channel still alternates with every strobe. The store comes seven cycles after the strobe, when the
    // channel has already switched, so it goes to the other one.
    always_ff @(posedge meter_clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_channel <= 1'b0;
        end else if (strobe) begin
            upper_channel <= !upper_channel;
        end
    end

    assign lower_stored = store_delay[7] && upper_channel;
    assign upper_stored = store_delay[7] && !upper_channel;

    always_ff @(posedge meter_clk or negedge rst_n) begin
        if (!rst_n) begin
            p_lower     <= 32'd0;
            p_upper     <= 32'd0;
            lower_valid <= 1'b0;
            upper_valid <= 1'b0;
        end else if (store_delay[7]) begin
            if (!upper_channel) begin
                p_upper     <= power;
                upper_valid <= 1'b1;
            end
            if (upper_channel) begin
                p_lower     <= power;
                lower_valid <= 1'b1;
            end
        end
    end

    // NCO and table
    // With u = table(j) and v = table(63 - j) for j = phase[13:8], the quadrant phase[15:14] gives cos and
    // sin from +-u and +-v, so cos + sin and cos - sin are +-(u + v) and +-(v - u) in rotating order. The
    // lower channel uses the negative phase, which swaps cos + sin and cos - sin. A sample that arrives with the
    // strobe already belongs to the next channel.
    assign take             = se_y && meter_enable;
    assign sample_upper     = upper_channel ^ strobe;
    assign truncated_i      = 12'(y[15:0] >> 4);
    assign truncated_q      = 12'(y[31:16] >> 4);
    assign angle_fine       = phase[13:8];
    assign cosine_magnitude = quarter_sine(phase[14] ? angle_fine : ~angle_fine);
    assign cosine_negative  = phase[15] ^ phase[14];
    assign pair_sum         = {1'b0, quarter_sine(angle_fine)} + {1'b0, quarter_sine(~angle_fine)};
    assign pair_difference  = {1'b0, quarter_sine(~angle_fine)} - {1'b0, quarter_sine(angle_fine)};
    assign leading_term     = phase[14] ? {pair_difference[11], pair_difference} : {1'b0, pair_sum};
    assign trailing_term    = phase[14] ? {1'b0, pair_sum} : {pair_difference[11], pair_difference};
    assign angle_plus       = phase[15] ? -leading_term : leading_term;
    assign angle_minus      = (phase[15] ^ phase[14]) ? -trailing_term : trailing_term;

    always_ff @(posedge meter_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= 16'd0;
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= take;
            if (take) begin
                phase <= phase + nco_freq;
            end
        end
    end

    always_ff @(posedge meter_clk) begin
        sample_i     <= truncated_i;
        sample_q     <= truncated_q;
        sample_sum   <= {truncated_i[11], truncated_i} + {truncated_q[11], truncated_q};
        cosine       <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
        cosine_plus  <= sample_upper ? angle_plus : angle_minus;
        cosine_minus <= sample_upper ? angle_minus : angle_plus;
    end

    // mixer products
    // The real part is cos * (i + q) - q * (cos - sin) and the imaginary part cos * (i + q) - i * (cos + sin).
    always_ff @(posedge meter_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= sample_valid;
        end
    end

    assign mix_common = $signed(cosine) * $signed(sample_sum);
    assign mix_i      = $signed(sample_i) * $signed(cosine_plus);
    assign mix_q      = $signed(sample_q) * $signed(cosine_minus);

    always_ff @(posedge meter_clk) begin
        product_common <= mix_common;
        product_i      <= mix_i;
        product_q      <= mix_q;
    end

    // mixer sums, >> 7 on the 12-bit samples
    assign sum_i = product_common - product_q;
    assign sum_q = product_common - product_i;

    always_ff @(posedge meter_clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted_valid <= 1'b0;
        end else begin
            shifted_valid <= product_valid;
        end
    end

    always_ff @(posedge meter_clk) begin
        shifted_i <= 17'(sum_i >> 7);
        shifted_q <= 17'(sum_q >> 7);
    end

    // integrate and dump over 16 samples
    assign integral_i_next = integral_i + {{4{shifted_i[16]}}, shifted_i};
    assign integral_q_next = integral_q + {{4{shifted_q[16]}}, shifted_q};

    always_ff @(posedge meter_clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_count <= 4'd0;
            integral_i <= 21'd0;
            integral_q <= 21'd0;
            dump_ready <= 1'b0;
        end else if (strobe_delay[2]) begin
            dump_count <= 4'd0;
            integral_i <= 21'd0;
            integral_q <= 21'd0;
            dump_ready <= shifted_valid && (dump_count == 4'd15);
        end else begin
            dump_ready <= shifted_valid && (dump_count == 4'd15);
            if (shifted_valid) begin
                dump_count <= dump_count + 4'd1;
                if (dump_count == 4'd15) begin
                    integral_i <= 21'd0;
                    integral_q <= 21'd0;
                end else begin
                    integral_i <= integral_i_next;
                    integral_q <= integral_q_next;
                end
            end
        end
    end

    // The squarer reads dump_i only, and the Q sum moves into it one cycle after the dump. We keep the top 17
    // bits of each sum, which moves a dump's power by less than 0.01% of full scale and makes the squarer smaller.
    always_ff @(posedge meter_clk) begin
        dump_q <= 17'(integral_q_next >> 4);
        if (shifted_valid && (dump_count == 4'd15)) begin
            dump_i <= 17'(integral_i_next >> 4);
        end else begin
            dump_i <= dump_q;
        end
    end

    // squares, I then Q
    assign square_product = $signed(dump_i) * $signed(dump_i);

    always_ff @(posedge meter_clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_second  <= 1'b0;
            square_valid <= 1'b0;
            square_first <= 1'b0;
            energy_valid <= 1'b0;
        end else begin
            dump_second  <= dump_ready;
            square_valid <= dump_ready || dump_second;
            square_first <= dump_ready;
            energy_valid <= square_valid && !square_first;
        end
    end

    always_ff @(posedge meter_clk) begin
        square <= square_product;
        energy <= square_first ? square : energy + square;
    end

    // subframe power, (I^2 + Q^2) >> 12 per dump on the 17-bit sums, saturating
    assign power_sum = {1'b0, power} + {12'd0, energy[32:12]};

    always_ff @(posedge meter_clk or negedge rst_n) begin
        if (!rst_n) begin
            power <= 32'd0;
        end else if (strobe_delay[7]) begin
            power <= 32'd0;
        end else if (energy_valid) begin
            power <= power_sum[32] ? 32'hFFFF_FFFF : power_sum[31:0];
        end
    end

endmodule
