package upland_rx_pkg;

  // sample path
  localparam int LANES = 4;
  localparam int SAMPLE_WIDTH = 10;
  localparam int CORRECTED_I_WIDTH = 11;
  localparam int CORRECTED_Q_WIDTH = 12;
  localparam int DC_LOOP_WIDTH = 28;
  localparam int COEF_WIDTH = 10;
  localparam int PHASE_WIDTH = 16;
  localparam int FREQ_WIDTH = 16;
  localparam int CORDIC_ITERATIONS = 12;

  // channel units
  localparam int N_GROUPS = 8;
  localparam int CENTER_WIDTH = 16;
  localparam int GATE_WIDTH = 12;
  localparam int OFFSET_WIDTH = 17;
  localparam int QUARTER_SUM_WIDTH = 20;
  localparam int LEVEL_DROP = 3;
  localparam int ATTACK_SHIFT = 2;
  localparam int DECAY_SHIFT = 8;
  // an offset outside -FAR_LIMIT..FAR_LIMIT-1 is far from the channel
  localparam int FAR_LIMIT = 1024;

  // quarter-symbol timing in core cycles
  localparam int QUARTER_CYCLES = 25;
  localparam int MARK_COUNT = 24;
  localparam int BUS_ROOT_VISIBLE = 10;
  localparam int SYM_VISIBLE = 19;
  localparam int RESTART_LEAD = 8;

  // correlator
  localparam int WINDOW_BITS = 40;
  localparam int HISTORY_WORDS = 12;
  localparam int HISTORY_BITS = 384;
  localparam int SLOT_WORDS = 48;
  localparam int DISTANCE_WIDTH = 6;

  // capture and store
  localparam int STORE_RAMS = 6;
  localparam int STORE_WORDS = 3072;
  localparam int STORE_ADDR_WIDTH = 12;
  localparam int CAP_LEN_WIDTH = 7;
  localparam logic [3:0] HEADER_MARKER = 4'hA;

  // register reset values
  localparam logic [15:0] ID_PREFIX = 16'h5552;
  localparam logic [7:0] ID_VERSION = 8'h01;
  localparam logic [5:0] THRESHOLD_RESET = 6'd4;
  localparam logic [11:0] GATE_RESET = 12'd96;
  localparam logic [6:0] CAP_LEN_RESET = 7'd11;
  localparam logic [3:0] DC_SHIFT_RESET = 4'hA;
  localparam logic DC_ENABLE_RESET = 1'b1;
  localparam logic [31:0] AA0_RESET = 32'h8E89_BED6;

  function automatic int unit_group(int unit_index, int n_units);
    return unit_index * N_GROUPS / n_units;
  endfunction

endpackage
