// Command kinds and timing rules of the DDR-266 channel model
package mcdp_ddr_pkg;

  typedef enum logic [3:0] {
    DDR_NOP,
    DDR_ACTIVATE,
    DDR_READ,
    DDR_WRITE,
    DDR_PRECHARGE,
    DDR_PRECHARGE_ALL,
    DDR_REFRESH,
    DDR_MRS,
    DDR_EMRS,
    DDR_UNSUPPORTED
  } ddr_command_e;

  localparam int DDR_COMMAND_KINDS = 10;

  typedef enum logic [4:0] {
    RULE_TRCD,
    RULE_TRP,
    RULE_TRAS,
    RULE_TRC,
    RULE_TRRD,
    RULE_TWR,
    RULE_TWTR,
    RULE_TRFC,
    RULE_TMRD,
    RULE_READ_TO_PRECHARGE,
    RULE_IDLE_BANK,
    RULE_ACTIVE_BANK,
    RULE_REFRESH_BANK_OPEN,
    RULE_MODE_BANK_OPEN,
    RULE_BEFORE_INIT,
    RULE_CKE_LOW,
    RULE_ACTIVATE_BEFORE_MRS,
    RULE_BURST_LENGTH,
    RULE_COLUMN_ALIGN,
    RULE_UNSUPPORTED,
    RULE_BUS_COLLISION,
    RULE_WRITE_DATA_UNEXPECTED,
    RULE_WRITE_DATA_MISSING,
    RULE_READ_ENABLE_UNEXPECTED,
    RULE_READ_ENABLE_MISSING,
    RULE_REFRESH_STARVED,
    RULE_DESELECT
  } ddr_rule_e;

  localparam int DDR_RULES = 27;

  function automatic string command_name(input ddr_command_e kind);
    case (kind)
      DDR_NOP: return "NOP";
      DDR_ACTIVATE: return "ACT";
      DDR_READ: return "RD";
      DDR_WRITE: return "WR";
      DDR_PRECHARGE: return "PRE";
      DDR_PRECHARGE_ALL: return "PREA";
      DDR_REFRESH: return "REF";
      DDR_MRS: return "MRS";
      DDR_EMRS: return "EMRS";
      default: return "unsupported command";
    endcase
  endfunction

  function automatic string rule_name(input ddr_rule_e rule);
    case (rule)
      RULE_TRCD: return "tRCD";
      RULE_TRP: return "tRP";
      RULE_TRAS: return "tRAS";
      RULE_TRC: return "tRC";
      RULE_TRRD: return "tRRD";
      RULE_TWR: return "tWR";
      RULE_TWTR: return "tWTR";
      RULE_TRFC: return "tRFC";
      RULE_TMRD: return "tMRD";
      RULE_READ_TO_PRECHARGE: return "read to precharge";
      RULE_IDLE_BANK: return "RD/WR to idle bank";
      RULE_ACTIVE_BANK: return "ACT to active bank";
      RULE_REFRESH_BANK_OPEN: return "REF with bank open";
      RULE_MODE_BANK_OPEN: return "MRS/EMRS with bank open";
      RULE_BEFORE_INIT: return "command before dfi_init_complete";
      RULE_CKE_LOW: return "command with CKE low";
      RULE_ACTIVATE_BEFORE_MRS: return "ACT before MRS";
      RULE_BURST_LENGTH: return "MRS burst length not 8";
      RULE_COLUMN_ALIGN: return "column not burst aligned";
      RULE_UNSUPPORTED: return "unsupported command";
      RULE_BUS_COLLISION: return "data-bus collision";
      RULE_WRITE_DATA_UNEXPECTED: return "dfi_wrdata_en without WR";
      RULE_WRITE_DATA_MISSING: return "write data missing";
      RULE_READ_ENABLE_UNEXPECTED: return "dfi_rddata_en without RD";
      RULE_READ_ENABLE_MISSING: return "dfi_rddata_en missing";
      RULE_REFRESH_STARVED: return "refresh starved";
      RULE_DESELECT: return "bus not at DESELECT between commands";
      default: return "unknown rule";
    endcase
  endfunction

endpackage
