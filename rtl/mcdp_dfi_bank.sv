// Timers of one DRAM bank, closed page
module mcdp_dfi_bank #(
  parameter int READ_AHEAD = 1,
  parameter int WRITE_AHEAD = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  // events, in the cycle the formatter decides them
  input  logic       activate,
  input  logic       close_read,
  input  logic       close_write,

  // waits in cycles, counted from the decision
  input  logic [4:0] act_to_column,
  input  logic [4:0] row_cycle,
  input  logic [5:0] reuse_read,
  input  logic [5:0] reuse_write,

  output logic       act_ready,
  output logic       read_ready,
  output logic       write_ready,
  output logic       busy
);

  // A wait of N cycles is loaded as N and is over once the counter reads
  // one or less, so no timing register needs a decrement.
  logic       open;
  logic [4:0] column_wait;
  logic [4:0] cycle_wait;
  logic [5:0] reuse_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      column_wait <= '0;
      cycle_wait <= '0;
      reuse_wait <= '0;
    end else begin
      // open row
      if (activate) begin
        open <= 1'b1;
      end else if (close_read || close_write) begin
        open <= 1'b0;
      end

      // tRCD and tRAS before the column command
      if (activate) begin
        column_wait <= act_to_column;
      end else if (column_wait != '0) begin
        column_wait <= column_wait - 5'd1;
      end

      // tRC
      if (activate) begin
        cycle_wait <= row_cycle;
      end else if (cycle_wait != '0) begin
        cycle_wait <= cycle_wait - 5'd1;
      end

      // auto-precharge and tRP
      if (close_read) begin
        reuse_wait <= reuse_read;
      end else if (close_write) begin
        reuse_wait <= reuse_write;
      end else if (reuse_wait != '0) begin
        reuse_wait <= reuse_wait - 6'd1;
      end
    end
  end

  assign act_ready = !open && (cycle_wait <= 5'd1) && (reuse_wait <= 6'd1);
  // column commands are committed ahead of the bus
  assign read_ready = open && (column_wait <= 5'(READ_AHEAD + 1));
  assign write_ready = open && (column_wait <= 5'(WRITE_AHEAD + 1));

  // a timer still counting
  assign busy = (column_wait != '0) || (cycle_wait != '0) || (reuse_wait != '0);

endmodule
