// Constants, types and functions of the top-level testbench
package cfi_tb_pkg;

  // Case files in tests/cases
  localparam int TILES = 10;
  localparam int CONFIGS = 20;
  localparam int TILE_BEATS = 512;
  localparam int CONFIG_WORDS = 64;
  localparam int GATES = 8;
  localparam int HELD_LINES = 2;
  localparam logic [127:0] END_MARKER = {16{8'ha5}};

  // Tiles, in the generator's order
  localparam int TILE_WEATHER = 0;
  localparam int TILE_CLUTTER = 1;
  localparam int TILE_CLUTTER_WEATHER = 2;
  localparam int TILE_WIDE_CLUTTER = 3;
  localparam int TILE_NOISE = 4;
  localparam int TILE_EXTREMES = 5;
  localparam int TILE_ZERO = 6;
  localparam int TILE_MIXED_A = 7;
  localparam int TILE_MIXED_B = 8;
  localparam int TILE_QUIET = 9;

  // Settings, in the generator's order
  localparam int CFG_DEFAULT = 0;
  localparam int CFG_DEFAULT_B = 1;
  localparam int CFG_TYPICAL = 2;
  localparam int CFG_WORKLOAD = 3;
  localparam int CFG_ALTERNATE = 4;
  localparam int CFG_SATURATE = 5;
  localparam int CFG_WIDE = 6;
  localparam int CFG_FIT_FIRST = 7;
  localparam int FIT_CONFIGS = 12;
  localparam int CFG_QUIET = 19;

  // Register ring
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h02;
  localparam logic [7:0] REG_SHIFT = 8'h03;
  localparam logic [7:0] REG_LANE = 8'h04;
  localparam logic [7:0] REG_TILES_ACCEPTED = 8'h05;
  localparam logic [7:0] REG_TILES_DROPPED = 8'h06;
  localparam logic [7:0] REG_GATES_SENT = 8'h07;
  localparam logic [7:0] REG_COEF = 8'h10;
  localparam logic [7:0] REG_WINDOW = 8'h20;
  localparam int COEF_REGS = 8;
  localparam int WINDOW_REGS = 16;
  localparam logic [31:0] ID_VALUE = 32'h4346_4901;

  localparam logic [7:0] CMD_READ = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam int CMD_DONE = 7;
  localparam int CMD_REFUSED = 6;

  localparam int STATUS_PENDING = 0;
  localparam int STATUS_WRITTEN = 1;
  localparam int STATUS_NEEDS_CONFIG = 2;

  localparam int FRAME_BYTES = 7;

  // Outcome of a tile at the ingress
  typedef enum int {
    FRAMED,
    MISFRAMED,
    DISCARDED
  } framing_t;

  typedef struct {
    int          tile;
    logic [7:0]  tag;
    int          beats;
    int          last_at;
    framing_t    framing;
  } job_t;

  typedef struct {
    logic [7:0]  tag;
    int          tile;
    int          gen_low;
    int          gen_high;
    bit          droppable;
  } record_t;

  // xorshift32, so that every simulator draws the same sequence
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic string tile_name(int tile);
    case (tile)
      TILE_WEATHER: return "weather";
      TILE_CLUTTER: return "clutter";
      TILE_CLUTTER_WEATHER: return "clutter_weather";
      TILE_WIDE_CLUTTER: return "wide_clutter";
      TILE_NOISE: return "noise";
      TILE_EXTREMES: return "extremes";
      TILE_ZERO: return "zero";
      TILE_MIXED_A: return "mixed_a";
      TILE_MIXED_B: return "mixed_b";
      TILE_QUIET: return "quiet";
      default: return "unknown";
    endcase
  endfunction

  function automatic string config_name(int cfg);
    case (cfg)
      CFG_DEFAULT: return "default";
      CFG_DEFAULT_B: return "default_b";
      CFG_TYPICAL: return "typical";
      CFG_WORKLOAD: return "workload";
      CFG_ALTERNATE: return "alternate";
      CFG_SATURATE: return "saturate";
      CFG_WIDE: return "wide";
      CFG_QUIET: return "quiet";
      default: return (cfg >= CFG_FIT_FIRST && cfg < CFG_FIT_FIRST + FIT_CONFIGS) ? $sformatf("fit sweep %0d", cfg - CFG_FIT_FIRST) : "mixed";
    endcase
  endfunction

  function automatic string result_text(logic [127:0] result);
    return $sformatf("lag0 %0d lag1 (%0d, %0d) noise %0d clutter %0d",
                     result[25:0], $signed(result[51:26]), $signed(result[77:52]),
                     result[102:78], result[127:103]);
  endfunction

endpackage
