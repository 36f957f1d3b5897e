// Memory enables without a read or a write, bound into every SRAM macro. An
// enable counts as idle when its port does neither, or when BIST_EN hands
// the array to the other port pair.
`timescale 1ns/1ps

module sram_enables_monitor (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_WEN,
  input logic B_REN,
  input logic B_BIST_CLK,
  input logic B_BIST_EN,
  input logic B_BIST_MEN,
  input logic B_BIST_WEN,
  input logic B_BIST_REN
);

  string where;
  int enables = 0;
  int bist_enables = 0;
  int idle = 0;

  task automatic count(input logic enable, input logic access, input string pin);
    if (enable) begin
      enables++;
      bist_enables += pin.substr(2, 5) == "BIST";
      if (!access) begin
        idle++;
        if (idle <= 4) begin
          $display("SRAM IDLE ENABLE %s %s at %0.1f ns", where, pin, $realtime);
        end
      end
    end
  endtask

  initial where = $sformatf("%m");

  always @(posedge A_CLK) count(A_MEN, !A_BIST_EN && (A_WEN || A_REN), "A_MEN");
  always @(posedge B_CLK) count(B_MEN, !B_BIST_EN && (B_WEN || B_REN), "B_MEN");
  always @(posedge A_BIST_CLK) count(A_BIST_MEN, A_BIST_EN && (A_BIST_WEN || A_BIST_REN), "A_BIST_MEN");
  always @(posedge B_BIST_CLK) count(B_BIST_MEN, B_BIST_EN && (B_BIST_WEN || B_BIST_REN), "B_BIST_MEN");

  final $display("SRAM %m enables %0d bist %0d idle %0d", enables, bist_enables, idle);

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_enables_monitor u_enables_monitor (.*);
bind RM_IHPSG13_2P_256x16_c2_bm_bist sram_enables_monitor u_enables_monitor (.*);
