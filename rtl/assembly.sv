// Garbled gate assembly and output register
module assembly #(
  parameter int ENGINES = 1
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic [127:0]             offset,
  input  logic [2:0]               slice_number,
  input  logic                     init,
  input  logic [127:0]             init_a,
  input  logic [127:0]             init_b,
  input  logic                     init_random,
  input  logic [2:0]               init_slot,
  output logic                     accumulator_empty,
  output logic                     accumulator_active,
  input  logic                     capture,
  input  logic [2:0]               capture_pass,
  input  logic [ENGINES-1:0][63:0] capture_pad,
  input  logic [ENGINES-1:0]       capture_bit,
  input  logic                     free_valid,
  input  logic [2:0]               free_slot,
  input  logic [2:0]               free_opcode,
  input  logic [127:0]             free_label,
  output logic                     free_take,
  input  logic [7:0][9:0]          slot_wire_out,
  input  logic [7:0][7:0]          slot_mask,
  input  logic [7:0][31:0]         slot_gate,
  input  logic [7:0][5:0]          slot_tag,
  input  logic [7:0]               slot_own,
  input  logic [7:0][2:0]          slot_own_entry,
  output logic                     release_fire,
  output logic [2:0]               release_slot,
  output logic                     local_valid,
  output logic [2:0]               local_entry,
  output logic [127:0]             out_label,
  output logic                     xout_push,
  output logic [5:0]               xout_tag,
  output logic [7:0]               xout_mask,
  input  logic                     xout_accept,
  input  logic                     record_accept,
  output logic                     record_push,
  output logic [127:0]             record_first,
  output logic [127:0]             record_second,
  input  logic                     color_accept,
  output logic                     color_push,
  output logic [32:0]              color_beat,
  output logic                     out_empty
);

  localparam logic [2:0] OP_OUTPUT = 3'd4;

  // Control matrix parts, bit k at row k / 6 and column k % 6
  localparam logic [29:0] MATRIX_P = 30'b000000010010100100000010000100;
  localparam logic [29:0] MATRIX_A = 30'b111110101001110111000000000000;
  localparam logic [29:0] MATRIX_B = 30'b010111111110011001000000000000;
  localparam logic [29:0] MATRIX_R1 = 30'b010000110000100000001001000111;
  localparam logic [29:0] MATRIX_R2 = 30'b100000010000110000001110001001;
  localparam logic [3:0][29:0] MATRIX_T = {
    30'b010000000000000000000000000000,
    30'b010000000000110000000000000000,
    30'b000000110000000000000000000000,
    30'b000000110000110000100000010000
  };

  function automatic logic [29:0] control_matrix(logic pa, logic pb, logic r);
    logic [29:0] matrix;
    matrix = MATRIX_P ^ MATRIX_T[{!pa, !pb}];
    if (!pa) begin
      matrix ^= MATRIX_A;
    end
    if (!pb) begin
      matrix ^= MATRIX_B;
    end
    if (r) begin
      matrix ^= MATRIX_R1 ^ MATRIX_R2;
    end
    return matrix;
  endfunction

  // Table of control matrices indexed by {pa, pb, r}
  localparam logic [7:0][29:0] CONTROL_TABLE = {
    control_matrix(1'b1, 1'b1, 1'b1), control_matrix(1'b1, 1'b1, 1'b0),
    control_matrix(1'b1, 1'b0, 1'b1), control_matrix(1'b1, 1'b0, 1'b0),
    control_matrix(1'b0, 1'b1, 1'b1), control_matrix(1'b0, 1'b1, 1'b0),
    control_matrix(1'b0, 1'b0, 1'b1), control_matrix(1'b0, 1'b0, 1'b0)
  };

  // The accumulator takes the linear part at set-up, one column of the control matrix a cycle, then the pads and bits of each pass
  typedef enum logic [1:0] {
    EMPTY,
    BUILD,
    ACTIVE,
    FULL
  } accumulator_state_t;

  accumulator_state_t state;
  logic               accumulator_clock;
  logic               pa;
  logic               pb;
  logic [29:0]        matrix;
  logic [2:0]         column;
  logic [2:0]         gate_slot;
  logic [4:0][63:0]   words;
  logic [4:0]         control;

  logic [63:0]        label_half;
  logic [63:0]        offset_half;
  logic               add_offset;
  logic [63:0]        vector_word;
  logic [4:0]         column_bits;
  logic [4:0][63:0]   column_words;
  logic [4:0][63:0]   pass_words;
  logic [4:0]         pass_control;
  logic               last_pass;

  // Column c of v holds a half of the A or B label of color 0, or of the offset
  always_comb begin
    case (column)
      3'd0: label_half = init_a[127:64];
      3'd1: label_half = init_a[63:0];
      3'd2: label_half = init_b[127:64];
      3'd3: label_half = init_b[63:0];
      default: label_half = '0;
    endcase
    case (column)
      3'd0, 3'd1: add_offset = pa;
      3'd2, 3'd3: add_offset = pb;
      default: add_offset = 1'b1;
    endcase
  end

  assign offset_half = column[0] ? offset[63:0] : offset[127:64];
  assign vector_word = add_offset ? label_half ^ offset_half : label_half;

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      case (column)
        3'd0: column_bits[row] = matrix[6 * row];
        3'd1: column_bits[row] = matrix[6 * row + 1];
        3'd2: column_bits[row] = matrix[6 * row + 2];
        3'd3: column_bits[row] = matrix[6 * row + 3];
        3'd4: column_bits[row] = matrix[6 * row + 4];
        default: column_bits[row] = matrix[6 * row + 5];
      endcase
      column_words[row] = column_bits[row] ? vector_word : 64'd0;
    end
  end

  // Words 0 to 4 are C_L, C_R, G0, G1, G2
  always_comb begin
    pass_words = '0;
    pass_control = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      logic [2:0] call;
      logic [1:0] group;
      logic       group_color;
      logic       color_zero;
      call = 3'(capture_pass * 3'(ENGINES) + 3'(engine));
      group = call[2:1];
      group_color = group == 2'd0 ? pa : (group == 2'd1 ? pb : pa ^ pb);
      color_zero = call[0] == group_color;
      case (group)
        2'd0: begin
          pass_words[2] ^= capture_pad[engine];
          pass_control[2] ^= capture_bit[engine];
        end
        2'd1: begin
          pass_words[3] ^= capture_pad[engine];
          pass_control[3] ^= capture_bit[engine];
        end
        default: begin
          pass_words[4] ^= capture_pad[engine];
          pass_control[4] ^= capture_bit[engine];
        end
      endcase
      if (color_zero && group != 2'd1) begin
        pass_words[0] ^= capture_pad[engine];
        pass_control[0] ^= capture_bit[engine];
      end
      if (color_zero && group != 2'd0) begin
        pass_words[1] ^= capture_pad[engine];
        pass_control[1] ^= capture_bit[engine];
      end
    end
  end

  assign last_pass = capture_pass == 3'(6 / ENGINES - 1);

  clock_gate u_accumulator_gate (
    .clock       (core_clk),
    .enable      (init || state == BUILD || capture),
    .test_enable (scan_en),
    .gated_clock (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    if (init) begin
      control <= {!init_a[0] ^ !init_b[0], !init_b[0], !init_a[0], init_random, init_random};
      pa <= init_a[0];
      pb <= init_b[0];
      matrix <= CONTROL_TABLE[{init_a[0], init_b[0], init_random}];
      gate_slot <= init_slot;
    end else if (state == BUILD) begin
      words <= column == 3'd0 ? column_words : words ^ column_words;
    end else begin
      words <= words ^ pass_words;
      control <= control ^ pass_control;
    end
  end

  // Choose the AND result first, then the head of the free-gate queue
  logic out_valid;
  logic out_free;
  logic and_move;
  logic and_label;
  logic free_label_needed;
  logic [2:0] move_slot;
  logic [127:0] move_label;
  logic move_to_out;
  logic [7:0] others;

  assign out_free = !out_valid || xout_push || xout_mask == 8'd0;
  assign and_label = slot_mask[gate_slot] != 8'd0;
  assign and_move = state == FULL && record_accept && (!and_label || out_free);
  assign free_label_needed = free_opcode != OP_OUTPUT && slot_mask[free_slot] != 8'd0;
  assign free_take = free_valid && state != FULL
                     && (free_opcode == OP_OUTPUT ? color_accept : (!free_label_needed || out_free));
  assign release_fire = and_move || free_take;
  assign release_slot = and_move ? gate_slot : free_slot;
  assign move_slot = release_slot;
  assign move_label = and_move ? {words[0], words[1]} : free_label;
  assign move_to_out = and_move ? and_label : (free_take && free_label_needed);
  assign others = slot_mask[move_slot] & ~(8'd1 << slice_number);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= EMPTY;
      column <= '0;
    end else if (init) begin
      state <= BUILD;
      column <= '0;
    end else if (state == BUILD) begin
      if (column == 3'd5) begin
        state <= ACTIVE;
      end
      column <= column + 3'd1;
    end else if (capture && last_pass) begin
      state <= FULL;
    end else if (and_move) begin
      state <= EMPTY;
    end
  end

  assign accumulator_empty = state == EMPTY;
  assign accumulator_active = state == ACTIVE;

  // Output register with the local write in its first cycle, then the exchange
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      local_valid <= 1'b0;
    end else begin
      out_valid <= move_to_out || (out_valid && !out_free);
      local_valid <= move_to_out && slot_own[move_slot];
    end
  end

  always_ff @(posedge core_clk) begin
    if (move_to_out) begin
      out_label <= move_label;
      local_entry <= slot_own_entry[move_slot];
      xout_tag <= slot_tag[move_slot];
      xout_mask <= others;
    end else if (xout_push) begin
      xout_mask <= 8'd0;
    end
  end

  assign xout_push = out_valid && xout_mask != 8'd0 && xout_accept;
  assign out_empty = !out_valid;

  // Records of an AND gate and the color beat of an OUTPUT gate
  assign record_push = and_move;
  assign record_first = {words[3], words[2]};
  assign record_second = {slot_gate[gate_slot], 14'd0, slot_wire_out[gate_slot], slice_number, control, words[4]};
  assign color_push = free_take && free_opcode == OP_OUTPUT;
  assign color_beat = {slot_gate[free_slot], free_label[0]};

  init_when_empty : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(init) || (state == EMPTY));
  capture_when_active : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(capture) || (state == ACTIVE && !init));
  out_load_when_free : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(move_to_out) || (out_free));

endmodule
