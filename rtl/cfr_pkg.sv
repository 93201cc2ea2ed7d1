// Shared constants, register map and arithmetic helpers of the CFR block

package cfr_pkg;

  // Structure
  localparam int GENERATORS   = 2;
  localparam int SAMPLE_DELAY = 54;
  localparam int PULSE_TAPS   = 64;
  localparam int PULSE_HALF   = 32;

  // Register addresses
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CTRL          = 16'h0001;
  localparam logic [15:0] ADDR_STATUS        = 16'h0002;
  localparam logic [15:0] ADDR_THRESHOLD     = 16'h0003;
  localparam logic [15:0] ADDR_GAIN          = 16'h0004;
  localparam logic [15:0] ADDR_T_MIN         = 16'h0005;
  localparam logic [15:0] ADDR_T_MAX         = 16'h0006;
  localparam logic [15:0] ADDR_G_MIN         = 16'h0007;
  localparam logic [15:0] ADDR_G_MAX         = 16'h0008;
  localparam logic [15:0] ADDR_T_STEP_MAX    = 16'h0009;
  localparam logic [15:0] ADDR_G_STEP        = 16'h000A;
  localparam logic [15:0] ADDR_CCDF_PROB     = 16'h000B;
  localparam logic [15:0] ADDR_M_TARGET      = 16'h000C;
  localparam logic [15:0] ADDR_ACLR_LIMIT    = 16'h000D;
  localparam logic [15:0] ADDR_JUMP_SHIFT    = 16'h000E;
  localparam logic [15:0] ADDR_NCO_FREQ      = 16'h000F;
  localparam logic [15:0] ADDR_PEAKS         = 16'h0010;
  localparam logic [15:0] ADDR_PEAKS_DROPPED = 16'h0011;
  localparam logic [15:0] ADDR_P_IN          = 16'h0012;
  localparam logic [15:0] ADDR_P_LOWER       = 16'h0013;
  localparam logic [15:0] ADDR_P_UPPER       = 16'h0014;
  localparam logic [15:0] ADDR_MEASURED      = 16'h0015;
  localparam logic [15:0] ADDR_ACLR_MARGIN   = 16'h0016;
  localparam logic [15:0] ADDR_PULSE_BASE    = 16'h1000;
  localparam logic [15:0] ADDR_PULSE_STRIDE  = 16'h0080;
  localparam logic [15:0] ADDR_LOG_BASE      = 16'h2000;

  // Register reset values
  localparam logic [31:0] ID_VALUE           = 32'h4346_5201;
  localparam logic [15:0] RESET_THRESHOLD    = 16'd16384;
  localparam logic [11:0] RESET_GAIN         = 12'd2048;
  localparam logic [15:0] RESET_T_MIN        = 16'd4096;
  localparam logic [15:0] RESET_T_MAX        = 16'd32767;
  localparam logic [11:0] RESET_G_MIN        = 12'd0;
  localparam logic [11:0] RESET_G_MAX        = 12'd4095;
  localparam logic [15:0] RESET_T_STEP_MAX   = 16'd256;
  localparam logic [11:0] RESET_G_STEP       = 12'd32;
  localparam logic [15:0] RESET_CCDF_PROB    = 16'd7;
  localparam logic [7:0]  RESET_M_TARGET     = 8'd160;
  localparam logic [31:0] RESET_ACLR_LIMIT   = 32'hFFFF_FFFF;
  localparam logic [3:0]  RESET_JUMP_SHIFT   = 4'd2;
  localparam logic [15:0] RESET_NCO_FREQ     = 16'h29AB;
  localparam logic [3:0]  RESET_ACLR_MARGIN  = 4'd2;

  // Ring status codes
  localparam logic [1:0] STATUS_OK      = 2'b00;
  localparam logic [1:0] STATUS_REFUSED = 2'b01;
  localparam logic [1:0] STATUS_BUSY    = 2'b10;
  localparam logic [1:0] STATUS_BAD     = 2'b11;

  // Absolute value, 17 bits so that -32768 stays exact
  function automatic logic [16:0] abs17(input logic [15:0] value);
    logic [16:0] widened;
    widened = {value[15], value};
    return value[15] ? 17'(-widened) : widened;
  endfunction

  // Saturation to 16 bits
  function automatic logic [15:0] sat16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7FFF;
    end else if (value < -24'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Reciprocal table entry, round(2^33 / (2^16 + index * 2^9 + 2^8)), which
  // reduces to round(2^25 / (257 + 2 * index)) and so fits in int arithmetic
  function automatic logic [16:0] recip_entry(input int index);
    int divisor;
    divisor = 257 + 2 * index;
    return 17'((67108864 + divisor) / (2 * divisor));
  endfunction

  // The whole reciprocal table, entry i in bits [17*i +: 17]
  function automatic logic [128*17-1:0] recip_table();
    logic [128*17-1:0] table_bits;
    for (int index = 0; index < 128; index++) begin
      table_bits[17*index +: 17] = recip_entry(index);
    end
    return table_bits;
  endfunction

  // Leading zeros of a 17-bit value, 16 for zero
  function automatic logic [4:0] leading_zeros(input logic [16:0] value);
    logic [4:0] count;
    count = 5'd16;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (value[bit_index]) begin
        count = 5'(16 - bit_index);
      end
    end
    return count;
  endfunction

endpackage
