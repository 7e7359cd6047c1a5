// OTU4 transmit framer common types

package otu4_pkg;

  // Frame geometry
  localparam int ROW_BLOCKS = 255;
  localparam int INFO_BLOCKS = 239;
  localparam int FRAME_BLOCKS = 1020;
  localparam int LOGICAL_LANES = 20;
  localparam int LLM_COUNT = 240;

  // Lane bank geometry
  localparam int GROUP_BITS = 640;
  localparam int BANK_GROUPS = 24;
  localparam int BANK_WORDS = 60;
  localparam int LANE_WORD_BITS = 40;

  // Ring hand-over between the sequencer and the lane banks
  localparam int CREDIT_ROUNDS = 28;
  localparam int READ_START_WORDS = 60;
  localparam int URGENT_WORDS = 6;

  // Slot tag carried with every block down the core pipeline
  typedef struct packed {
    logic [1:0] row;
    logic [7:0] col;
    logic [4:0] lane;
    logic [7:0] mfas;
    logic [7:0] llm;
    logic       ais;
    logic       drop;
    logic       fec_en;
    logic       scramble_en;
    logic [7:0] lane_map;
    logic [3:0] lane_en;
    logic       err_fas;
    logic       err_bip;
    logic       err_payload;
  } slot_tag_t;

endpackage
