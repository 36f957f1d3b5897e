module mcdp_chan #(
  parameter int MERGE_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // requests, one per beat
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic        req_partial,
  input  logic [21:0] req_addr,

  // write data, four lane words per write beat, lane 0 first
  input  logic        wd_valid,
  output logic        wd_ready,
  input  logic [38:0] wd_word,
  input  logic [3:0]  wd_strb,

  // read data, four lane words per read beat, lane 0 first
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [38:0] rd_word,
  output logic        rd_uncorr,

  // write status, one per accepted write beat
  output logic        wrsp_valid,
  output logic        wrsp_uncorr,

  // error events
  output logic        err_valid,
  output logic        err_uncorr,
  output logic [1:0]  err_source,
  output logic [23:0] err_addr,
  output logic [15:0] err_syndrome,
  output logic        err_lost,

  // DRAM timings from the shadow registers
  input  logic [3:0]  cfg_trcd,
  input  logic [3:0]  cfg_trp,
  input  logic [4:0]  cfg_tras,
  input  logic [4:0]  cfg_trc,
  input  logic [3:0]  cfg_trrd,
  input  logic [3:0]  cfg_twr,
  input  logic [3:0]  cfg_twtr,
  input  logic [5:0]  cfg_trfc,
  input  logic [3:0]  cfg_tmrd,
  input  logic [3:0]  cfg_wrlat,
  input  logic [3:0]  cfg_rdlat,
  input  logic [15:0] cfg_trefi,
  input  logic        cfg_ref_en,

  // software DRAM command
  input  logic        dcmd_req,
  input  logic [2:0]  dcmd_kind,
  input  logic [1:0]  dcmd_bank,
  input  logic [12:0] dcmd_addr,
  output logic        dcmd_ack,

  // memory BIST
  input  logic        bist_start,
  input  logic        bist_background,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_refused,
  output logic        bist_fail,
  output logic [3:0]  bist_fail_macro,

  output logic        idle,

  // DFI
  output logic [12:0] dfi_address,
  output logic [1:0]  dfi_bank,
  output logic        dfi_cs_n,
  output logic        dfi_ras_n,
  output logic        dfi_cas_n,
  output logic        dfi_we_n,
  output logic        dfi_cke,
  output logic [47:0] dfi_wrdata,
  output logic        dfi_wrdata_en,
  output logic        dfi_rddata_en,
  input  logic [47:0] dfi_rddata,
  input  logic        dfi_rddata_valid,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete
);

endmodule
