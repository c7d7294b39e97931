// Cluster bench reference functions
`timescale 1ns/1ps
package gce_tb_pkg;

  localparam int SLICES = 8;
  localparam int ADDRESSES = 1024;

  localparam logic [2:0] OP_XOR = 3'd0;
  localparam logic [2:0] OP_AND = 3'd1;
  localparam logic [2:0] OP_NOT = 3'd2;
  localparam logic [2:0] OP_INPUT = 3'd3;
  localparam logic [2:0] OP_OUTPUT = 3'd4;

  localparam logic [7:0] REG_OFFSET_0 = 8'h00;
  localparam logic [7:0] REG_TWEAK_0 = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h18;
  localparam logic [7:0] REG_CONTROL = 8'h1C;

  typedef struct packed {
    logic [2:0] opcode;
    logic [2:0] slice;
    logic [9:0] wire_a;
    logic [9:0] wire_b;
    logic [9:0] wire_out;
    logic [7:0] mask;
    logic [31:0] gate;
  } descriptor_t;

  typedef struct packed {
    logic [127:0] c0;
    logic [63:0] g0;
    logic [63:0] g1;
    logic [63:0] g2;
    logic [4:0] z;
  } garbled_t;

  // Hash outputs of one AND gate, sorted by color
  typedef struct packed {
    logic [5:0][63:0] pad;
    logic [5:0] bits;
  } hashes_t;

  // Descriptor format
  function automatic logic [127:0] encode(descriptor_t d);
    logic [127:0] word;
    word = '0;
    word[2:0] = d.opcode;
    word[5:3] = d.slice;
    word[15:6] = d.wire_a;
    word[25:16] = d.wire_b;
    word[35:26] = d.wire_out;
    word[43:36] = d.mask;
    word[75:44] = d.gate;
    return word;
  endfunction

  function automatic descriptor_t decode(logic [127:0] word);
    descriptor_t d;
    d.opcode = word[2:0];
    d.slice = word[5:3];
    d.wire_a = word[15:6];
    d.wire_b = word[25:16];
    d.wire_out = word[35:26];
    d.mask = word[43:36];
    d.gate = word[75:44];
    return d;
  endfunction

  function automatic descriptor_t make_gate(logic [2:0] opcode, int slice, int wire_a, int wire_b,
                                            int wire_out, int mask, logic [31:0] gate);
    descriptor_t d;
    d.opcode = opcode;
    d.slice = 3'(slice);
    d.wire_a = 10'(wire_a);
    d.wire_b = 10'(wire_b);
    d.wire_out = 10'(wire_out);
    d.mask = 8'(mask);
    d.gate = gate;
    return d;
  endfunction

  function automatic string opcode_name(logic [2:0] opcode);
    case (opcode)
      OP_XOR: return "XOR";
      OP_AND: return "AND";
      OP_NOT: return "NOT";
      OP_INPUT: return "INPUT";
      OP_OUTPUT: return "OUTPUT";
      default: return $sformatf("RESERVED%0d", opcode);
    endcase
  endfunction

  function automatic string describe(descriptor_t d);
    return $sformatf("%s gate %h slice %0d a %0d b %0d out %0d mask %02h", opcode_name(d.opcode), d.gate,
                     d.slice, d.wire_a, d.wire_b, d.wire_out, d.mask);
  endfunction

  // Keccak-f round constants of rounds 12 to 23
  function automatic logic [63:0] round_constant(int round);
    logic [63:0] table_rc [12];
    table_rc[0] = 64'h000000008000808B;
    table_rc[1] = 64'h800000000000008B;
    table_rc[2] = 64'h8000000000008089;
    table_rc[3] = 64'h8000000000008003;
    table_rc[4] = 64'h8000000000008002;
    table_rc[5] = 64'h8000000000000080;
    table_rc[6] = 64'h000000000000800A;
    table_rc[7] = 64'h800000008000000A;
    table_rc[8] = 64'h8000000080008081;
    table_rc[9] = 64'h8000000000008080;
    table_rc[10] = 64'h0000000080000001;
    table_rc[11] = 64'h8000000080008008;
    return table_rc[round];
  endfunction

  function automatic int rho_offset(int lane);
    int offsets [25];
    offsets = '{0, 1, 62, 28, 27, 36, 44, 6, 55, 20, 3, 10, 43, 25, 39, 41, 45, 15, 21, 8, 18, 2, 61, 56, 14};
    return offsets[lane];
  endfunction

  function automatic logic [63:0] rotl(logic [63:0] value, int amount);
    if (amount == 0) begin
      return value;
    end
    return (value << amount) | (value >> (64 - amount));
  endfunction

  // Keccak-p[1600, 12] on a state of 25 lanes, lane x + 5y at bits 64(x + 5y)
  function automatic logic [1599:0] keccak_p12(logic [1599:0] state);
    logic [63:0] lanes [25];
    logic [63:0] moved [25];
    logic [63:0] column [5];
    for (int i = 0; i < 25; i++) begin
      lanes[i] = state[64 * i +: 64];
    end
    for (int round = 0; round < 12; round++) begin
      // Theta
      for (int x = 0; x < 5; x++) begin
        column[x] = lanes[x] ^ lanes[x + 5] ^ lanes[x + 10] ^ lanes[x + 15] ^ lanes[x + 20];
      end
      for (int i = 0; i < 25; i++) begin
        lanes[i] ^= column[(i % 5 + 4) % 5] ^ rotl(column[(i % 5 + 1) % 5], 1);
      end

      // Rho and pi
      for (int x = 0; x < 5; x++) begin
        for (int y = 0; y < 5; y++) begin
          moved[y + 5 * ((2 * x + 3 * y) % 5)] = rotl(lanes[x + 5 * y], rho_offset(x + 5 * y));
        end
      end

      // Chi and iota
      for (int y = 0; y < 5; y++) begin
        for (int x = 0; x < 5; x++) begin
          lanes[x + 5 * y] = moved[x + 5 * y] ^ (~moved[(x + 1) % 5 + 5 * y] & moved[(x + 2) % 5 + 5 * y]);
        end
      end
      lanes[0] ^= round_constant(round);
    end
    for (int i = 0; i < 25; i++) begin
      state[64 * i +: 64] = lanes[i];
    end
    return state;
  endfunction

  // One hash call: {bit, pad}
  function automatic logic [64:0] hash_call(logic [127:0] label, logic [63:0] tweak);
    logic [1599:0] state;
    state = '0;
    state[63:0] = label[63:0];
    state[127:64] = label[127:64];
    state[191:128] = tweak;
    state[255:192] = 64'h1F;
    state[64 * 20 + 63] = 1'b1;
    state = keccak_p12(state);
    return {state[64], state[63:0]};
  endfunction

  // Control matrix rows as written in the specification, column 0 (LA) in the leftmost bit
  function automatic logic [5:0] control_row(logic pa, logic pb, logic r, int row);
    logic [5:0] rows [8][5];
    rows[0] = '{6'b001000, 6'b010000, 6'b010100, 6'b101000, 6'b100111};
    rows[1] = '{6'b010100, 6'b101000, 6'b010110, 6'b101001, 6'b100100};
    rows[2] = '{6'b001000, 6'b010000, 6'b110001, 6'b110111, 6'b011101};
    rows[3] = '{6'b010100, 6'b101000, 6'b110011, 6'b110110, 6'b011110};
    rows[4] = '{6'b001000, 6'b010000, 6'b101111, 6'b001110, 6'b111010};
    rows[5] = '{6'b010100, 6'b101000, 6'b101101, 6'b001111, 6'b111001};
    rows[6] = '{6'b001010, 6'b010001, 6'b001010, 6'b010001, 6'b000000};
    rows[7] = '{6'b010110, 6'b101001, 6'b001000, 6'b010000, 6'b000011};
    return rows[{pa, pb, r}][row];
  endfunction

  function automatic logic [63:0] apply_row(logic [5:0] row, logic [63:0] v [6]);
    logic [63:0] result;
    result = '0;
    for (int column = 0; column < 6; column++) begin
      if (row[5 - column]) begin
        result ^= v[column];
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] gate_tweak(logic [63:0] tweak_base, logic [31:0] gate, int group);
    return tweak_base ^ {30'd0, gate, 2'(group)};
  endfunction

  // Six hash calls of an AND gate, which do not depend on the random bit
  function automatic hashes_t and_hashes(logic [127:0] a0, logic [127:0] b0, logic [127:0] delta,
                                         logic [31:0] gate, logic [63:0] tweak_base);
    hashes_t h;
    logic [127:0] inputs [6];
    logic [64:0] result;
    logic [127:0] a1;
    logic [127:0] b1;
    a1 = a0 ^ delta;
    b1 = b0 ^ delta;
    inputs[0] = a0[0] ? a1 : a0;
    inputs[1] = a0[0] ? a0 : a1;
    inputs[2] = b0[0] ? b1 : b0;
    inputs[3] = b0[0] ? b0 : b1;
    inputs[4] = (a0[0] == b0[0]) ? (a0 ^ b0) : (a0 ^ b1);
    inputs[5] = (a0[0] == b0[0]) ? (a0 ^ b1) : (a0 ^ b0);
    for (int call = 0; call < 6; call++) begin
      result = hash_call(inputs[call], gate_tweak(tweak_base, gate, call / 2));
      h.pad[call] = result[63:0];
      h.bits[call] = result[64];
    end
    return h;
  endfunction

  function automatic garbled_t and_finish(logic [127:0] a0, logic [127:0] b0, logic [127:0] delta, logic r,
                                          hashes_t h);
    garbled_t g;
    logic [63:0] v [6];
    logic [63:0] rows [5];
    logic [127:0] a_color0;
    logic [127:0] b_color0;
    logic pa;
    logic pb;
    pa = a0[0];
    pb = b0[0];
    a_color0 = pa ? a0 ^ delta : a0;
    b_color0 = pb ? b0 ^ delta : b0;
    v[0] = a_color0[127:64];
    v[1] = a_color0[63:0];
    v[2] = b_color0[127:64];
    v[3] = b_color0[63:0];
    v[4] = delta[127:64];
    v[5] = delta[63:0];
    for (int row = 0; row < 5; row++) begin
      rows[row] = apply_row(control_row(pa, pb, r, row), v);
    end
    g.c0 = {rows[0] ^ h.pad[0] ^ h.pad[4], rows[1] ^ h.pad[2] ^ h.pad[4]};
    g.g0 = rows[2] ^ h.pad[0] ^ h.pad[1];
    g.g1 = rows[3] ^ h.pad[2] ^ h.pad[3];
    g.g2 = rows[4] ^ h.pad[4] ^ h.pad[5];
    g.z[0] = r ^ h.bits[0] ^ h.bits[4];
    g.z[1] = r ^ h.bits[2] ^ h.bits[4];
    g.z[2] = ~pa ^ h.bits[0] ^ h.bits[1];
    g.z[3] = ~pb ^ h.bits[2] ^ h.bits[3];
    g.z[4] = ~pa ^ ~pb ^ h.bits[4] ^ h.bits[5];
    return g;
  endfunction

  function automatic garbled_t garble_and(logic [127:0] a0, logic [127:0] b0, logic [127:0] delta, logic r,
                                          logic [31:0] gate, logic [63:0] tweak_base);
    return and_finish(a0, b0, delta, r, and_hashes(a0, b0, delta, gate, tweak_base));
  endfunction

  // Accesses of every label SRAM instance, which the SRAM model counts when built with GCE_BANK_COUNT
  longint bank_reads [string];
  longint bank_writes [string];

  function automatic void bank_register(string name);
    bank_reads[name] = 0;
    bank_writes[name] = 0;
  endfunction

  function automatic void bank_access(string name, logic write);
    if (write === 1'b1) begin
      bank_writes[name]++;
    end else begin
      bank_reads[name]++;
    end
  endfunction

  function automatic void bank_clear();
    foreach (bank_reads[name]) begin
      bank_reads[name] = 0;
      bank_writes[name] = 0;
    end
  endfunction

  // Number that follows the last occurrence of a key in an instance path, or -1
  function automatic int number_after(string path, string key);
    int found;
    found = -1;
    for (int i = path.len() - key.len() - 1; i >= 0 && found < 0; i--) begin
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] inside {["0":"9"]}) begin
        found = int'(path[i + key.len()]) - int'("0");
      end
    end
    return found;
  endfunction

  // Record beats of an AND gate
  function automatic logic [255:0] record_beats(garbled_t g, logic [2:0] slice, logic [9:0] wire_out,
                                                logic [31:0] gate);
    logic [127:0] first;
    logic [127:0] second;
    first = {g.g1, g.g0};
    second = {gate, 14'd0, wire_out, slice, g.z, g.g2};
    return {second, first};
  endfunction

endpackage
