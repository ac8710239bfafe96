// Shared types and constants of the refinement head.
package krh_pkg;

  // FRAME
  localparam int FRAME_CYCLES = 28;
  localparam int WINDOW = 25;

  // REGISTER SET
  typedef struct packed {
    logic [39:0] base_a;
    logic [39:0] base_b;
    logic [9:0]  width_m1;
    logic [9:0]  height_m1;
    logic [23:0] pitch;
  } set_t;

  // MATCH WORD FIELDS
  typedef struct packed {
    logic        set;
    logic [6:0]  tag;
    logic [15:0] score;
    logic [9:0]  by;
    logic [9:0]  bx;
    logic [9:0]  ay;
    logic [9:0]  ax;
  } match_t;

  typedef struct packed {
    logic [1:0]  zero;
    logic        edge_flag;
    logic        error;
    logic        set;
    logic [6:0]  tag;
    logic [15:0] score;
    logic [7:0]  log_var;
    logic [13:0] y_fine;
    logic [13:0] x_fine;
  } result_t;

  // CORE COMMANDS
  typedef enum logic [1:0] {
    CMD_WEIGHT_READ  = 2'd0,
    CMD_WEIGHT_WRITE = 2'd1,
    CMD_COMMIT       = 2'd2,
    CMD_ERROR_CLEAR  = 2'd3
  } command_t;

endpackage
