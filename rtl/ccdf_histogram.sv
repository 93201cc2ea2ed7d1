// Output CCDF histogram, two banks of 256 saturating 32-bit counts.
//
// Each output sample is binned by its magnitude and counted by a read-modify-write on the active bank, with the
// read on port A, the read data captured at the macro pins and the increment written back on port B in the
// next cycle. We forward the count of a write still in flight to a later sample of the same bank and bin, and
// never read an address in the cycle in which port B writes it. At a swap new samples go to the other bank, and
// the loop controller reads and clears the old one once no sample of it is left in the pipeline. After reset
// both banks are cleared in one pass before counting starts.
module ccdf_histogram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reset_pending_n,

    input  logic        se_y,
    input  logic [31:0] y,

    input  logic        swap,
    input  logic        sweep_read,
    input  logic [7:0]  sweep_address,
    input  logic        sweep_clear,
    output logic [31:0] sweep_data,
    output logic        drain_busy,
    output logic        clear_busy,

    output logic        hist0_a_enable,
    output logic [7:0]  hist0_a_address,
    input  logic [31:0] hist0_a_read_data,
    output logic        hist0_b_enable,
    output logic [7:0]  hist0_b_address,
    output logic [31:0] hist0_b_write_data,

    output logic        hist1_a_enable,
    output logic [7:0]  hist1_a_address,
    input  logic [31:0] hist1_a_read_data,
    output logic        hist1_b_enable,
    output logic [7:0]  hist1_b_address,
    output logic [31:0] hist1_b_write_data
);

    logic        active_bank;
    logic [7:0]  clear_address;

    logic        in_valid;
    logic        in_bank;
    logic [15:0] in_i;
    logic [15:0] in_q;

    logic        abs_valid;
    logic        abs_bank;
    logic [15:0] abs_i;
    logic [15:0] abs_q;

    logic        hilo_valid;
    logic        hilo_bank;
    logic [15:0] hilo_hi;
    logic [15:0] hilo_lo;

    logic        rd_valid;
    logic        rd_bank;
    logic [7:0]  rd_bin;

    logic        cap_valid;
    logic        cap_bank;
    logic [7:0]  cap_bin;
    logic        cap_forward1;
    logic        cap_forward2;

    logic        inc_valid;
    logic        inc_bank;
    logic [7:0]  inc_bin;
    logic        inc_forward1;
    logic        inc_forward2;

    logic [31:0] read_data0;
    logic [31:0] read_data1;
    logic [31:0] write1_data;
    logic [31:0] write2_data;

    logic        sweep_clear_valid;
    logic [7:0]  sweep_clear_address;

    logic [15:0] i_negated;
    logic [15:0] q_negated;
    logic [15:0] magnitude_sum;
    logic [15:0] magnitude;
    logic [8:0]  magnitude_coarse;
    logic        match_cap;
    logic        match_inc;
    logic        rmw_read;
    logic [31:0] count_base;
    logic [31:0] count_next;
    logic        rmw_write0;
    logic        rmw_write1;
    logic        sweep_clear0;
    logic        sweep_clear1;

    // bank select and clear pass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_bank <= 1'b0;
        end else if (swap) begin
            active_bank <= !active_bank;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_busy    <= 1'b1;
            clear_address <= 8'd0;
        end else if (clear_busy) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
                clear_busy <= 1'b0;
            end
        end
    end

    // input register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_bank  <= 1'b0;
        end else begin
            in_valid <= se_y && !clear_busy;
            in_bank  <= active_bank ^ swap;
        end
    end

    always_ff @(posedge clk) begin
        in_i <= y[15:0];
        in_q <= y[31:16];
    end

    // magnitude, absolute values
    // The 16-bit unsigned result holds |-32768| as well, and the magnitude stays below 2^16.
    assign i_negated = -in_i;
    assign q_negated = -in_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abs_valid <= 1'b0;
            abs_bank  <= 1'b0;
        end else begin
            abs_valid <= in_valid;
            abs_bank  <= in_bank;
        end
    end

    always_ff @(posedge clk) begin
        abs_i <= in_i[15] ? i_negated : in_i;
        abs_q <= in_q[15] ? q_negated : in_q;
    end

    // magnitude, larger and smaller part
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hilo_valid <= 1'b0;
            hilo_bank  <= 1'b0;
        end else begin
            hilo_valid <= abs_valid;
            hilo_bank  <= abs_bank;
        end
    end

    always_ff @(posedge clk) begin
        if (abs_i >= abs_q) begin
            hilo_hi <= abs_i;
            hilo_lo <= abs_q;
        end else begin
            hilo_hi <= abs_q;
            hilo_lo <= abs_i;
        end
    end

    // magnitude and bin
    // The sum is not below hi exactly when lo >> 1 >= hi >> 3, so the max needs no second carry chain.
    assign magnitude_sum    = hilo_hi - (hilo_hi >> 3) + (hilo_lo >> 1);
    assign magnitude        = ((hilo_lo >> 1) >= (hilo_hi >> 3)) ? magnitude_sum : hilo_hi;
    assign magnitude_coarse = 9'(magnitude >> 7);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_bank  <= 1'b0;
            rd_bin   <= 8'd0;
        end else begin
            rd_valid <= hilo_valid;
            rd_bank  <= hilo_bank;
            rd_bin   <= magnitude_coarse[8] ? 8'd255 : magnitude_coarse[7:0];
        end
    end

    // hazards against the two samples ahead
    // The sample one ahead writes after our read, and the one two ahead writes in the cycle of our read. We
    // take both counts from the write history instead, and drop the read so that it never meets a write.
    assign match_cap = cap_valid && (cap_bank == rd_bank) && (cap_bin == rd_bin);
    assign match_inc = inc_valid && (inc_bank == rd_bank) && (inc_bin == rd_bin);
    assign rmw_read  = rd_valid && !match_cap && !match_inc;

    // read data capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_valid    <= 1'b0;
            cap_bank     <= 1'b0;
            cap_bin      <= 8'd0;
            cap_forward1 <= 1'b0;
            cap_forward2 <= 1'b0;
        end else begin
            cap_valid    <= rd_valid;
            cap_bank     <= rd_bank;
            cap_bin      <= rd_bin;
            cap_forward1 <= match_cap;
            cap_forward2 <= match_inc;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inc_valid    <= 1'b0;
            inc_bank     <= 1'b0;
            inc_bin      <= 8'd0;
            inc_forward1 <= 1'b0;
            inc_forward2 <= 1'b0;
        end else begin
            inc_valid    <= cap_valid;
            inc_bank     <= cap_bank;
            inc_bin      <= cap_bin;
            inc_forward1 <= cap_forward1;
            inc_forward2 <= cap_forward2;
        end
    end

    always_ff @(posedge clk) begin
        read_data0 <= hist0_a_read_data;
        read_data1 <= hist1_a_read_data;
    end

    // increment and forward
    always_comb begin
        if (inc_forward1) begin
            count_base = write1_data;
        end else if (inc_forward2) begin
            count_base = write2_data;
        end else if (inc_bank) begin
            count_base = read_data1;
        end else begin
            count_base = read_data0;
        end
    end

    assign count_next = (count_base == 32'hFFFF_FFFF) ? count_base : count_base + 32'd1;

    always_ff @(posedge clk) begin
        write1_data <= count_next;
        write2_data <= write1_data;
    end

    // sweep clear, one cycle behind its read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_clear_valid   <= 1'b0;
            sweep_clear_address <= 8'd0;
        end else begin
            sweep_clear_valid   <= sweep_read && sweep_clear;
            sweep_clear_address <= sweep_address;
        end
    end

    assign sweep_data = active_bank ? read_data0 : read_data1;

    // pipeline holds samples of the swept bank
    assign drain_busy = (in_valid && (in_bank != active_bank))
                      || (abs_valid && (abs_bank != active_bank))
                      || (hilo_valid && (hilo_bank != active_bank))
                      || (rd_valid && (rd_bank != active_bank))
                      || (cap_valid && (cap_bank != active_bank))
                      || (inc_valid && (inc_bank != active_bank));

    // bank 0 ports
    assign rmw_write0   = inc_valid && !inc_bank;
    assign sweep_clear0 = sweep_clear_valid && active_bank;

    assign hist0_a_enable     = reset_pending_n && ((rmw_read && !rd_bank) || (sweep_read && active_bank));
    assign hist0_a_address    = (rd_valid && !rd_bank) ? rd_bin : sweep_address;
    assign hist0_b_enable     = reset_pending_n && (clear_busy || sweep_clear0 || rmw_write0);
    assign hist0_b_address    = clear_busy ? clear_address : (sweep_clear0 ? sweep_clear_address : inc_bin);
    assign hist0_b_write_data = rmw_write0 ? count_next : 32'd0;

    // bank 1 ports
    assign rmw_write1   = inc_valid && inc_bank;
    assign sweep_clear1 = sweep_clear_valid && !active_bank;

    assign hist1_a_enable     = reset_pending_n && ((rmw_read && rd_bank) || (sweep_read && !active_bank));
    assign hist1_a_address    = (rd_valid && rd_bank) ? rd_bin : sweep_address;
    assign hist1_b_enable     = reset_pending_n && (clear_busy || sweep_clear1 || rmw_write1);
    assign hist1_b_address    = clear_busy ? clear_address : (sweep_clear1 ? sweep_clear_address : inc_bin);
    assign hist1_b_write_data = rmw_write1 ? count_next : 32'd0;

endmodule
