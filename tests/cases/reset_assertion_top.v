// Bad case of the flat timing check: the core reset synchronizer and a
// release register that clears on the level of its output, feeding four
// partitions, and an interrupt register that clears on the level of the
// configuration reset synchronizer's output, as irq did before it cleared
// synchronously
module mcdp_top (clk, rst_n, command_next, dfi0_cs_n, dfi1_cs_n, dfi2_cs_n, dfi3_cs_n,
                 cfg_clk, cfg_rst_n, irq_next, irq);
  input clk;
  input rst_n;
  input command_next;
  output dfi0_cs_n;
  output dfi1_cs_n;
  output dfi2_cs_n;
  output dfi3_cs_n;
  input cfg_clk;
  input cfg_rst_n;
  input irq_next;
  output irq;

  wire high;
  wire warn_n;
  wire sync_n;
  wire release_q;
  wire release_unused;
  wire cfg_warn_n;
  wire cfg_sync_n;
  wire irq_unused;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbp_1 stage0 (.CLK(clk), .D(rst_n), .RESET_B(high), .Q(warn_n));
  sg13g2_dfrbp_1 stage1 (.CLK(clk), .D(warn_n), .RESET_B(high), .Q(sync_n));
  sg13g2_dfrbp_1 release_chan (.CLK(clk), .D(high), .RESET_B(sync_n), .Q(release_q), .Q_N(release_unused));
  mcdp_chan u_chan0 (.clk(clk), .rst_n(release_q), .command_next(command_next), .dfi_cs_n(dfi0_cs_n));
  mcdp_chan u_chan1 (.clk(clk), .rst_n(release_q), .command_next(command_next), .dfi_cs_n(dfi1_cs_n));
  mcdp_chan u_chan2 (.clk(clk), .rst_n(release_q), .command_next(command_next), .dfi_cs_n(dfi2_cs_n));
  mcdp_chan u_chan3 (.clk(clk), .rst_n(release_q), .command_next(command_next), .dfi_cs_n(dfi3_cs_n));
  sg13g2_dfrbp_1 cfg_stage0 (.CLK(cfg_clk), .D(cfg_rst_n), .RESET_B(high), .Q(cfg_warn_n));
  sg13g2_dfrbp_1 cfg_stage1 (.CLK(cfg_clk), .D(cfg_warn_n), .RESET_B(high), .Q(cfg_sync_n));
  sg13g2_dfrbp_1 irq_reg (.CLK(cfg_clk), .D(irq_next), .RESET_B(cfg_sync_n), .Q(irq), .Q_N(irq_unused));
endmodule
