// Zenith-EQ shared constants

package zeq_pkg;

  // Operation word fields
  localparam int OP_OPCODE_MSB = 63;
  localparam int OP_OPCODE_LSB = 60;
  localparam int OP_SPACING_BIT = 52;
  localparam int OP_WBANK_BIT = 50;
  localparam int OP_CBANK_BIT = 49;
  localparam int OP_PBANK_BIT = 48;
  localparam int OP_SYMBOLS_MSB = 19;
  localparam int OP_SYMBOLS_LSB = 16;
  localparam int OP_TAG_MSB = 15;

  // Opcodes
  localparam logic [3:0] OPCODE_PILOT = 4'd1;
  localparam logic [3:0] OPCODE_INTERP = 4'd2;
  localparam logic [3:0] OPCODE_WEIGHTS = 4'd3;
  localparam logic [3:0] OPCODE_EQUALIZE = 4'd4;

  // Execution units, in data-flow order
  localparam int UNITS = 4;
  localparam logic [1:0] UNIT_PILOT = 2'd0;
  localparam logic [1:0] UNIT_INTERP = 2'd1;
  localparam logic [1:0] UNIT_WEIGHTS = 2'd2;
  localparam logic [1:0] UNIT_EQUALIZE = 2'd3;

  // Widths
  localparam int COUNT_WIDTH = 7;
  localparam int NOISE_WIDTH = 16;
  localparam int TAG_WIDTH = 16;
  localparam int SYMBOLS_WIDTH = 4;
  localparam int MAX_CHUNK_SIZE = 64;
  localparam int SRAM_READ_LATENCY = 3;

  // Register word addresses (byte address bits 11:2)
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_NOISE_VAR = 10'h002;
  localparam logic [9:0] REG_CHUNK_SIZE = 10'h003;
  localparam logic [9:0] REG_STATUS = 10'h004;
  localparam logic [9:0] REG_EQ_COUNT = 10'h005;

  localparam logic [27:0] ID_PREFIX = 28'h5A45_000;
  localparam logic [6:0] CHUNK_SIZE_RESET = 7'd64;

  // STATUS bits
  localparam int STATUS_CFG_PENDING = 0;
  localparam int STATUS_CORE_READY = 1;
  localparam int STATUS_CORE_IDLE = 2;
  localparam int STATUS_OPCODE_ERR = 8;
  localparam int STATUS_FRAME_ERR = 9;
  localparam int STATUS_NORM_ERR = 10;
  localparam int STATUS_CFG_ERR = 11;

endpackage
