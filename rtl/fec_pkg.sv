// fec_decoder shared constants

package fec_pkg;

  // Degree table
  localparam int DEGREE_ENTRIES = 39;

  // Robust soliton table for K 128, c 0.1, delta 0.5, T[1] in bits 15..0
  localparam logic [DEGREE_ENTRIES*16-1:0] DEGREE_TABLE_DEFAULT = {
    16'd64636, 16'd64602, 16'd64566, 16'd64528, 16'd64488, 16'd64445,
    16'd64400, 16'd64353, 16'd64302, 16'd64247, 16'd64189, 16'd64127,
    16'd64060, 16'd63988, 16'd63911, 16'd63827, 16'd63735, 16'd63635,
    16'd63526, 16'd63406, 16'd57013, 16'd56735, 16'd56432, 16'd56101,
    16'd55736, 16'd55330, 16'd54876, 16'd54362, 16'd53773, 16'd53089,
    16'd52281, 16'd51304, 16'd50093, 16'd48537, 16'd46442, 16'd43422,
    16'd38595, 16'd29355, 16'd2869
  };

  // Register map
  localparam logic [15:0] ID_VALUE = 16'hFEC3;
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_K = 7'h02;
  localparam logic [6:0] REG_BLOCK = 7'h03;
  localparam logic [6:0] REG_STATUS = 7'h04;
  localparam logic [6:0] REG_COUNTER_BASE = 7'h10;
  localparam logic [6:0] REG_DEGREE_BASE = 7'h40;

  // Counter order in the register map
  localparam int COUNTERS = 12;
  localparam int COUNT_DI_BUSY = 0;
  localparam int COUNT_DEC_BUSY = 1;
  localparam int COUNT_PKT_OK = 2;
  localparam int COUNT_PKT_BAD = 3;
  localparam int COUNT_OVERRUN = 4;
  localparam int COUNT_NO_SLOT = 5;
  localparam int COUNT_LIST = 6;
  localparam int COUNT_PARK = 7;
  localparam int COUNT_OLD = 8;
  localparam int COUNT_DECODED = 9;
  localparam int COUNT_FAILED = 10;
  localparam int COUNT_RESTART = 11;

  // Ring frame status bits
  localparam int STATUS_ACCEPTED = 0;
  localparam int STATUS_READ_VALID = 1;
  localparam int STATUS_BUSY = 2;

endpackage
