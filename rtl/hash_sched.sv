// Hash pass scheduler
module hash_sched #(
  parameter int ENGINES = 1
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic [127:0]             offset,
  input  logic [63:0]              tweak_base,
  output logic                     next_free,
  input  logic                     next_reserve,
  input  logic                     prep_load,
  input  logic [2:0]               prep_slot,
  input  logic [127:0]             prep_a,
  input  logic [127:0]             prep_b,
  input  logic [7:0][31:0]         slot_gate,
  input  logic                     rand_valid,
  output logic                     rand_ready,
  input  logic                     rand_data,
  input  logic                     accumulator_empty,
  input  logic                     accumulator_active,
  output logic                     init,
  output logic [127:0]             init_a,
  output logic [127:0]             init_b,
  output logic                     init_random,
  output logic [2:0]               init_slot,
  output logic                     capture,
  output logic [2:0]               capture_pass,
  output logic [ENGINES-1:0][63:0] capture_pad,
  output logic [ENGINES-1:0]       capture_bit
);

  localparam int PASSES = 6 / ENGINES;
  localparam int LAST_ROUND = 11;

  // Next gate, waiting for the engines
  logic         next_reserved;
  logic         next_valid;
  logic [2:0]   next_slot;
  logic [127:0] next_a;
  logic [127:0] next_b;
  logic         next_clock;

  // Current gate, whose passes run
  logic         current_valid;
  logic         current_bound;
  logic [2:0]   current_pass;
  logic [2:0]   current_slot;
  logic [127:0] current_a;
  logic [127:0] current_b;
  logic         current_clock;

  // Engine inputs and pass tracking
  logic                      start;
  logic [ENGINES-1:0][127:0] engine_label;
  logic [ENGINES-1:0][63:0]  engine_tweak;
  logic                      engine_clock;
  logic [ENGINES-1:0]        engine_running;
  logic [ENGINES-1:0]        engine_done;
  logic                      running;
  logic [3:0]                round;
  logic [2:0]                running_pass;
  logic                      holding;
  logic [2:0]                holding_pass;

  logic         random_full;
  logic         ready_first;
  logic         ending;
  logic         engines_free;
  logic         more_passes;
  logic         start_next;
  logic         take_next;
  logic [2:0]   start_pass;
  logic [127:0] source_a;
  logic [127:0] source_b;
  logic [31:0]  source_gate;

  // Results are captured when the pass ends, and a first pass only once the accumulator is set up for its gate
  assign ready_first = current_bound && accumulator_active;
  assign capture = holding && (holding_pass != 3'd0 || ready_first);
  assign capture_pass = holding_pass;
  assign ending = running && round == 4'(LAST_ROUND);
  assign engines_free = (!running && (!holding || capture)) || (ending && (running_pass != 3'd0 || ready_first));
  assign more_passes = current_valid && current_pass != 3'(PASSES);
  assign start_next = engines_free && (more_passes || next_valid);
  assign take_next = start_next && !more_passes;
  assign start_pass = more_passes ? current_pass : 3'd0;
  assign source_a = more_passes ? current_a : next_a;
  assign source_b = more_passes ? current_b : next_b;
  assign source_gate = slot_gate[more_passes ? current_slot : next_slot];

  // Pass state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start <= 1'b0;
      running <= 1'b0;
      round <= '0;
      holding <= 1'b0;
    end else begin
      start <= start_next;
      if (start_next) begin
        running <= 1'b1;
        round <= '0;
      end else if (ending) begin
        running <= 1'b0;
      end else if (running) begin
        round <= round + 4'd1;
      end
      if (ending) begin
        holding <= 1'b1;
      end else if (capture) begin
        holding <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_next) begin
      running_pass <= start_pass;
    end
    if (ending) begin
      holding_pass <= running_pass;
    end
  end

  // Reserve the next-gate slot at issue and fill it from label prep
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      next_reserved <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      next_reserved <= (next_reserved || next_reserve) && !prep_load;
      next_valid <= (next_valid || prep_load) && !take_next;
    end
  end

  assign next_free = !next_reserved && !next_valid;

  clock_gate u_next_gate (
    .clock       (core_clk),
    .enable      (prep_load),
    .test_enable (scan_en),
    .gated_clock (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_slot <= prep_slot;
    next_a <= prep_a;
    next_b <= prep_b;
  end

  // Current gate
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      current_valid <= 1'b0;
      current_bound <= 1'b0;
      current_pass <= '0;
    end else if (take_next) begin
      current_valid <= 1'b1;
      current_bound <= 1'b0;
      current_pass <= 3'd1;
    end else begin
      current_bound <= current_bound || init;
      if (start_next) begin
        current_pass <= current_pass + 3'd1;
      end
    end
  end

  clock_gate u_current_gate (
    .clock       (core_clk),
    .enable      (take_next),
    .test_enable (scan_en),
    .gated_clock (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_slot <= next_slot;
    current_a <= next_a;
    current_b <= next_b;
  end

  // Accumulator set-up for the current gate takes its random bit
  assign init = current_valid && !current_bound && accumulator_empty && random_full;
  assign init_a = current_a;
  assign init_b = current_b;
  assign init_slot = current_slot;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      random_full <= 1'b0;
      rand_ready <= 1'b0;
    end else begin
      random_full <= (random_full && !init) || (rand_valid && rand_ready);
      rand_ready <= !((random_full && !init) || (rand_valid && rand_ready));
    end
    if (rand_valid && rand_ready) begin
      init_random <= rand_data;
    end
  end

  // Engine inputs, where call k = pass * ENGINES + engine hashes A0, A1, B0, B1, A0 ^ B0 and A0 ^ B1 for k = 0 to 5
  clock_gate u_engine_gate (
    .clock       (core_clk),
    .enable      (start_next),
    .test_enable (scan_en),
    .gated_clock (engine_clock)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic [2:0]   call;
    logic [1:0]   group;
    logic [127:0] group_label;

    assign call = 3'(start_pass * 3'(ENGINES) + 3'(engine));
    assign group = call[2:1];

    always_comb begin
      case (group)
        2'd0: group_label = source_a;
        2'd1: group_label = source_b;
        default: group_label = source_a ^ source_b;
      endcase
    end

    always_ff @(posedge engine_clock) begin
      engine_label[engine] <= call[0] ? group_label ^ offset : group_label;
      engine_tweak[engine] <= tweak_base ^ {30'd0, source_gate, group};
    end

    hash_engine u_engine (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .start      (start),
      .label      (engine_label[engine]),
      .tweak      (engine_tweak[engine]),
      .running    (engine_running[engine]),
      .done       (engine_done[engine]),
      .pad        (capture_pad[engine]),
      .bit0       (capture_bit[engine])
    );

    engine_in_step : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      engine_running[engine] == (running && round != 4'd0) && (!holding || engine_done[engine]));
  end

  reserve_when_free : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(next_reserve) || (next_free));
  fill_when_reserved : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(prep_load) || (next_reserved));
  current_replaced_when_bound : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(take_next && current_valid) || (current_bound));

endmodule
