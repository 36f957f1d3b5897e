package mcdp_pkg;

  import mcdp_code_pkg::*;

  // sizes
  localparam int CHANNELS = 4;
  localparam int LANES = 4;
  localparam int BURST_ADDR_BITS = 22;
  localparam int WORD_ADDR_BITS = 26;
  localparam int SECDED_BITS = 39;
  localparam int RS_BITS = 48;
  localparam int BUFFER_BURSTS = 64;

  // cycles after a core reset in which returning read data is ignored;
  // longer than the PHY's read latency
  localparam int QUIET_CYCLES = 64;

  // DDR-266 defaults in core cycles of 7.5 ns
  localparam logic [3:0] DEFAULT_TRCD = 4'd3;
  localparam logic [3:0] DEFAULT_TRP = 4'd3;
  localparam logic [4:0] DEFAULT_TRAS = 5'd6;
  localparam logic [4:0] DEFAULT_TRC = 5'd9;
  localparam logic [3:0] DEFAULT_TRRD = 4'd2;
  localparam logic [3:0] DEFAULT_TWR = 4'd2;
  localparam logic [3:0] DEFAULT_TWTR = 4'd1;
  localparam logic [5:0] DEFAULT_TRFC = 6'd10;
  localparam logic [3:0] DEFAULT_TMRD = 4'd2;
  localparam logic [3:0] DEFAULT_WRLAT = 4'd1;
  localparam logic [3:0] DEFAULT_RDLAT = 4'd2;
  localparam logic [15:0] DEFAULT_TREFI = 16'd1040;

  // software DRAM commands
  typedef enum logic [2:0] {
    DCMD_NOP = 3'd0,
    DCMD_MRS = 3'd1,
    DCMD_EMRS = 3'd2,
    DCMD_PREA = 3'd3,
    DCMD_REF = 3'd4
  } dcmd_kind_e;

  // GF(2^8) product, x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  // SEC-DED checks of a lane, without the address term
  function automatic logic [6:0] secded_data_checks(input logic [31:0] data);
    logic [6:0] checks;
    for (int r = 0; r < 7; r++) begin
      checks[r] = ^(data & SECDED_DATA_ROWS[r]);
    end
    return checks;
  endfunction

  // address term of a lane's checks
  function automatic logic [6:0] secded_addr_term(input logic [25:0] word_addr);
    logic [6:0] term;
    for (int r = 0; r < 7; r++) begin
      term[r] = ^(word_addr & SECDED_ADDR_ROWS[r]);
    end
    return term;
  endfunction

  // syndrome of an unfolded lane codeword {checks, data}
  function automatic logic [6:0] secded_syndrome(input logic [38:0] word);
    return secded_data_checks(word[31:0]) ^ word[38:32];
  endfunction

  // RS check bytes {check1, check0} of four data bytes
  function automatic logic [15:0] rs_checks(input logic [31:0] data);
    logic [15:0] checks;
    for (int r = 0; r < 16; r++) begin
      checks[r] = ^(data & RS_CHECK_ROWS[r]);
    end
    return checks;
  endfunction

  // RS syndromes {S1, S0} of a 48-bit word {check1, check0, data}
  function automatic logic [15:0] rs_syndrome(input logic [47:0] word);
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] symbol;
    s0 = 8'h00;
    s1 = 8'h00;
    for (int i = 0; i < 6; i++) begin
      symbol = (i < 2) ? word[32 + 8 * i +: 8] : word[8 * (i - 2) +: 8];
      s0 = s0 ^ symbol;
      s1 = s1 ^ gf_mul(symbol, RS_ALPHA_POW[i]);
    end
    return {s1, s0};
  endfunction

  // one-hot symbol position (0, 1 check bytes; 2 to 5 data bytes) of a single-symbol error
  function automatic logic [5:0] rs_error_position(input logic [15:0] syndrome);
    logic [5:0] position;
    for (int i = 0; i < 6; i++) begin
      position[i] = (syndrome[7:0] != 8'h00) && (gf_mul(syndrome[7:0], RS_ALPHA_POW[i]) == syndrome[15:8]);
    end
    return position;
  endfunction

endpackage
