// Trigger sequencer.
// A one-hot register holds the current level, and only the three units of that level can fire. On the clock edge
// that ends a cycle with fires, the lowest-numbered firing unit with a level action moves the level, the counters of
// the selected level are cleared and any trigger action raises the trigger register. Each unit's target level is
// decoded from its static configuration, so a fire bit passes only through a three-way priority and an OR.
module cte_sequencer #(
  parameter int LEVELS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic [3*LEVELS-1:0]  fire,
  input  logic [6*LEVELS-1:0]  action,
  input  logic [3*LEVELS-1:0]  trigger_action,
  input  logic [15*LEVELS-1:0] goto_level,
  output logic [LEVELS-1:0]    level_active,
  output logic [LEVELS-1:0]    count_clear,
  output logic [4:0]           level_number,
  output logic                 trigger,
  output logic                 trig_out
);

  localparam int UNITS = 3 * LEVELS;
  localparam logic [1:0] NEXT_LEVEL = 2'd1;
  localparam logic [1:0] GOTO_LEVEL = 2'd2;

  // target level of each unit
  logic [UNITS-1:0]             level_action;
  logic [UNITS-1:0][LEVELS-1:0] target;

  for (genvar unit = 0; unit < UNITS; unit++) begin : gen_target
    localparam int LEVEL = unit / 3;
    localparam int NEXT = (LEVEL + 1 < LEVELS) ? LEVEL + 1 : LEVELS - 1;

    logic [1:0] unit_action;
    logic [4:0] unit_goto;
    logic       action_next;
    logic       action_goto;
    logic       goto_outside;

    assign unit_action = action[2*unit+1:2*unit];
    assign unit_goto = goto_level[5*unit+4:5*unit];
    assign action_next = unit_action == NEXT_LEVEL;
    assign action_goto = unit_action == GOTO_LEVEL;
    assign goto_outside = unit_goto >= 5'(LEVELS);
    assign level_action[unit] = action_next | action_goto;

    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
      logic goto_here;

      assign goto_here = (unit_goto == 5'(level)) | ((level == 0) & goto_outside);
      assign target[unit][level] = (action_next & (level == NEXT)) | (action_goto & goto_here);
    end
  end

  // priority within each level
  logic [UNITS-1:0] request;
  logic [UNITS-1:0] grant;
  logic             level_move;

  assign request = fire & level_action;
  assign level_move = |request;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_priority
    assign grant[3*level] = request[3*level];
    assign grant[3*level+1] = request[3*level+1] & ~request[3*level];
    assign grant[3*level+2] = request[3*level+2] & ~request[3*level+1] & ~request[3*level];
  end

  // selected level
  logic [LEVELS-1:0] selected_level;
  logic [4:0]        selected_number;

  always_comb begin
    selected_level = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      selected_level = selected_level | ({LEVELS{grant[unit]}} & target[unit]);
    end
  end

  always_comb begin
    selected_number = '0;
    for (int level = 0; level < LEVELS; level++) begin
      selected_number = selected_number | ({5{selected_level[level]}} & 5'(level));
    end
  end

  assign count_clear = selected_level | {LEVELS{~enable}};

  // current level
  logic [LEVELS-1:0] level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= LEVELS'(1);
      level_number <= '0;
    end else if (!enable) begin
      level <= LEVELS'(1);
      level_number <= '0;
    end else if (level_move) begin
      level <= selected_level;
      level_number <= selected_number;
    end
  end

  assign level_active = level & {LEVELS{enable}};

  // trigger and trigger-out registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger <= 1'b0;
      trig_out <= 1'b0;
    end else begin
      trigger <= |(fire & trigger_action);
      trig_out <= trigger;
    end
  end

endmodule
