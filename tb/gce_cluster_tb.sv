// Cluster top-level bench
`timescale 1ns/1ps
module gce_cluster_tb;
  import gce_tb_pkg::*;

  // Ports of the cluster
  logic core_clk;
  logic core_rst_n;
  logic fab_clk;
  logic fab_rst_n;
  logic desc_valid;
  logic desc_ready;
  logic [127:0] desc_data;
  logic label_valid;
  logic label_ready;
  logic [127:0] label_data;
  logic rand_valid;
  logic rand_ready;
  logic [31:0] rand_data;
  logic rec_valid;
  logic rec_ready;
  logic [127:0] rec_data;
  logic color_valid;
  logic color_ready;
  logic [32:0] color_data;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en;
  logic [53:0] scan_in;
  logic [53:0] scan_out;

  gce_cluster dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .label_valid(label_valid),
    .label_ready(label_ready),
    .label_data(label_data),
    .rand_valid(rand_valid),
    .rand_ready(rand_ready),
    .rand_data(rand_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .color_valid(color_valid),
    .color_ready(color_ready),
    .color_data(color_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The only subordinate on the bus
  assign ahb_hready = ahb_hreadyout;

  // Run settings
  string test_name;
  int seed;
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;
  real fab_phase_ns;
  int errors;
  longint core_cycle;
  longint fab_cycle;
  longint fab_reset_fall;
  longint fab_reset_rise;

  // Random streams, one generator each so that ports do not disturb one another
  localparam int RNG_TEST = 0;
  localparam int RNG_DESC = 1;
  localparam int RNG_LABEL = 2;
  localparam int RNG_RAND = 3;
  localparam int RNG_REC = 4;
  localparam int RNG_COLOR = 5;
  localparam int RNG_DATA = 6;
  logic [63:0] rng_state [7];

  function automatic logic [31:0] rnd(int stream);
    rng_state[stream] = rng_state[stream] * 64'd6364136223846793005 + 64'd1442695040888963407 + 64'(stream);
    return rng_state[stream][63:32];
  endfunction

  function automatic int rnd_range(int stream, int low, int high);
    return low + int'(rnd(stream) % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return rnd(stream) % 100 < 32'(percent);
  endfunction

  function automatic logic [127:0] rnd128(int stream);
    return {rnd(stream), rnd(stream), rnd(stream), rnd(stream)};
  endfunction

  // Report an error and stop after a number of them
  task automatic error(string message);
    errors++;
    $display("ERROR %0t core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endtask

  function automatic void error_now(string message);
    errors++;
    $display("ERROR %0t core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  // Clocks
  initial begin
    core_clk = 1'b0;
    fab_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.941;
    end
    core_high_ns = real'(int'(core_period_ns * 500.0)) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
  end

  initial begin
    #0.001;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #0.001;
    #(fab_phase_ns);
    forever begin
      #1.0 fab_clk = 1'b1;
      #1.0 fab_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
  end

  // Scoreboard, which runs each descriptor alone in acceptance order

  // Label state of each slice copy
  localparam byte NEVER = 0;
  localparam byte CLEAN = 1;
  localparam byte UNKNOWN = 2;
  localparam byte HELD = 3;
  byte model_state [SLICES][ADDRESSES];
  bit model_blocked [SLICES][ADDRESSES];
  logic [127:0] model_label [SLICES][ADDRESSES];

  logic [127:0] model_offset;
  logic [63:0] model_tweak;
  bit model_config_unsettled;
  int model_random;
  bit model_bad_opcode;
  logic [7:0] model_stalled;
  logic [127:0] model_inputs [$];

  typedef struct packed {
    logic [255:0] beats;
    logic [255:0] other;
    logic two;
    logic check;
    logic optional;
    logic [63:0] admitted;
  } record_expect_t;

  typedef struct packed {
    logic [32:0] beat;
    logic check;
    logic optional;
    logic [63:0] admitted;
  } color_expect_t;

  record_expect_t record_expected [logic [31:0]];
  color_expect_t color_expected [logic [31:0]];

  // Counters for the figures
  longint admitted_total;
  longint admitted_and;
  longint admitted_accesses;
  longint admitted_exchange;
  longint records_received;
  longint colors_received;
  longint and_records_checked;
  logic [127:0] last_accepted;

  // Bank accesses that the gates since the last core reset imply
  longint implied_reads [SLICES][4];
  longint implied_writes [SLICES][4];

  function automatic void bank_counts_clear();
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < 4; b++) begin
        implied_reads[s][b] = 0;
        implied_writes[s][b] = 0;
      end
    end
    bank_clear();
  endfunction

  task automatic model_reset_labels();
    for (int s = 0; s < SLICES; s++) begin
      for (int a = 0; a < ADDRESSES; a++) begin
        model_state[s][a] = NEVER;
        model_blocked[s][a] = 1'b0;
      end
    end
    model_inputs.delete();
    model_bad_opcode = 1'b0;
    model_stalled = '0;
  endtask

  function automatic int popcount8(logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // Bank accesses that a gate implies: its reads in its slice and one write in every slice of its mask
  function automatic int implied_accesses(descriptor_t d);
    int reads;
    reads = 0;
    if (d.opcode == OP_XOR || d.opcode == OP_AND) begin
      reads = (d.wire_a == d.wire_b) ? 1 : 2;
    end else if (d.opcode == OP_NOT || d.opcode == OP_OUTPUT) begin
      reads = 1;
    end
    if (d.opcode <= OP_INPUT) begin
      return reads + popcount8(d.mask);
    end
    return reads;
  endfunction

  function automatic void model_admit(logic [127:0] word);
    descriptor_t d;
    logic [127:0] a0;
    logic [127:0] b0;
    logic [127:0] result;
    byte state_a;
    byte state_b;
    bit issues;
    bit known;
    bit writes;
    hashes_t h;
    garbled_t g;
    garbled_t g_other;
    record_expect_t record;
    color_expect_t color;

    d = decode(word);
    admitted_total++;
    admitted_accesses += implied_accesses(d);
    if (d.opcode <= OP_NOT) begin
      admitted_exchange += popcount8(d.mask & ~(8'd1 << d.slice));
    end
    last_accepted = word;
    if (d.opcode > OP_OUTPUT) begin
      model_bad_opcode = 1'b1;
      return;
    end
    if (d.opcode == OP_AND) begin
      admitted_and++;
    end

    // Inputs in the gate's slice
    state_a = model_state[d.slice][d.wire_a];
    state_b = model_state[d.slice][d.wire_b];
    a0 = model_label[d.slice][d.wire_a];
    b0 = model_label[d.slice][d.wire_b];
    issues = 1'b1;
    known = 1'b1;
    if (d.opcode != OP_INPUT) begin
      if (state_a == NEVER || state_a == HELD) begin
        issues = 1'b0;
      end
      known &= (state_a == CLEAN);
    end
    if (d.opcode == OP_XOR || d.opcode == OP_AND) begin
      if (state_b == NEVER || state_b == HELD) begin
        issues = 1'b0;
      end
      known &= (state_b == CLEAN);
    end
    if ((d.opcode == OP_AND || d.opcode == OP_NOT) && model_config_unsettled) begin
      known = 1'b0;
    end

    // Reads of a gate that issues
    if (issues && d.opcode != OP_INPUT) begin
      implied_reads[d.slice][d.wire_a[9:8]]++;
      if ((d.opcode == OP_XOR || d.opcode == OP_AND) && d.wire_b != d.wire_a) begin
        implied_reads[d.slice][d.wire_b[9:8]]++;
      end
    end

    // A gate that never issues holds its reads for ever
    if (!issues) begin
      model_stalled[d.slice] = 1'b1;
      model_blocked[d.slice][d.wire_a] = 1'b1;
      if (d.opcode == OP_XOR || d.opcode == OP_AND) begin
        model_blocked[d.slice][d.wire_b] = 1'b1;
      end
    end

    // Output label and expected beats
    result = '0;
    case (d.opcode)
      OP_INPUT: begin
        if (model_inputs.size() == 0) begin
          error_now($sformatf("no label for %s", describe(d)));
        end else begin
          result = model_inputs.pop_front();
        end
      end
      OP_XOR: begin
        result = a0 ^ b0;
      end
      OP_NOT: begin
        result = a0 ^ model_offset;
      end
      OP_OUTPUT: begin
        if (issues) begin
          color.beat = {d.gate, a0[0]};
          color.check = known;
          color.optional = 1'b0;
          color.admitted = 64'(core_cycle);
          if (color_expected.exists(d.gate)) begin
            error_now($sformatf("bench reuses gate index %h", d.gate));
          end
          color_expected[d.gate] = color;
        end
      end
      OP_AND: begin
        if (issues) begin
          record.check = known;
          record.two = 1'b0;
          record.optional = 1'b0;
          record.admitted = 64'(core_cycle);
          record.beats = record_beats('0, d.slice, d.wire_out, d.gate);
          record.other = record.beats;
          if (known) begin
            h = and_hashes(a0, b0, model_offset, d.gate, model_tweak);
            if (model_random == 0 || model_random == 1) begin
              g = and_finish(a0, b0, model_offset, 1'(model_random), h);
              record.beats = record_beats(g, d.slice, d.wire_out, d.gate);
              record.other = record.beats;
              result = g.c0;
            end else begin
              g = and_finish(a0, b0, model_offset, 1'b0, h);
              g_other = and_finish(a0, b0, model_offset, 1'b1, h);
              record.beats = record_beats(g, d.slice, d.wire_out, d.gate);
              record.other = record_beats(g_other, d.slice, d.wire_out, d.gate);
              record.two = 1'b1;
              known = 1'b0;
            end
          end
          if (record_expected.exists(d.gate)) begin
            error_now($sformatf("bench reuses gate index %h", d.gate));
          end
          record_expected[d.gate] = record;
        end
      end
      default: begin
      end
    endcase

    // Writes to every slice of the mask, in order behind older writes and reads
    writes = (d.opcode != OP_OUTPUT) && (d.mask != 0);
    if (writes) begin
      for (int s = 0; s < SLICES; s++) begin
        if (d.mask[s]) begin
          if (issues && !model_blocked[s][d.wire_out] && model_state[s][d.wire_out] != HELD) begin
            model_state[s][d.wire_out] = known ? CLEAN : UNKNOWN;
            model_label[s][d.wire_out] = result;
            implied_writes[s][d.wire_out[9:8]]++;
          end else begin
            model_state[s][d.wire_out] = HELD;
          end
        end
      end
    end
  endfunction

  // Every expectation still outstanding may or may not arrive; used when a reset falls
  function automatic void model_outstanding_optional();
    foreach (record_expected[gate]) begin
      record_expected[gate].optional = 1'b1;
    end
    foreach (color_expected[gate]) begin
      color_expected[gate].optional = 1'b1;
    end
  endfunction

  function automatic void model_drop_optional();
    logic [31:0] gates [$];
    foreach (record_expected[gate]) begin
      if (record_expected[gate].optional) begin
        gates.push_back(gate);
      end
    end
    foreach (gates[i]) begin
      record_expected.delete(gates[i]);
    end
    gates.delete();
    foreach (color_expected[gate]) begin
      if (color_expected[gate].optional) begin
        gates.push_back(gate);
      end
    end
    foreach (gates[i]) begin
      color_expected.delete(gates[i]);
    end
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (record_expected[gate]) begin
      count += record_expected[gate].optional ? 0 : 1;
    end
    foreach (color_expected[gate]) begin
      count += color_expected[gate].optional ? 0 : 1;
    end
    return count;
  endfunction

  // Drivers of the input streams

  typedef struct packed {
    logic [31:0] gap;
    logic [127:0] word;
  } desc_item_t;

  desc_item_t desc_queue [$];
  logic [127:0] label_queue [$];
  int desc_valid_pct;
  int label_valid_pct;
  int rand_valid_pct;
  int rec_ready_pct;
  int color_ready_pct;
  bit core_flush;
  bit desc_moved;
  bit label_moved;
  int desc_idle;
  longint desc_accept_cycle [$];
  logic [31:0] rand_words_sent;
  logic [31:0] rand_words [$];

  // Descriptors: acceptance goes to the scoreboard at the clock edge
  always @(posedge core_clk) begin
    desc_moved <= 1'b0;
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      model_admit(desc_data);
      desc_accept_cycle.push_back(core_cycle);
      if (desc_queue.size() > 0) begin
        void'(desc_queue.pop_front());
      end
      desc_moved <= 1'b1;
    end
  end

  always @(negedge core_clk) begin
    if (core_flush) begin
      desc_valid <= 1'b0;
      desc_idle <= 0;
    end else if (desc_moved || desc_valid !== 1'b1) begin
      if (desc_queue.size() > 0 && desc_idle >= int'(desc_queue[0].gap) && chance(RNG_DESC, desc_valid_pct)) begin
        desc_valid <= 1'b1;
        desc_data <= desc_queue[0].word;
        desc_idle <= 0;
      end else begin
        desc_valid <= 1'b0;
        desc_data <= rnd128(RNG_DESC);
        desc_idle <= desc_idle + 1;
      end
    end
  end

  always @(posedge core_clk) begin
    label_moved <= 1'b0;
    if (label_valid === 1'b1 && label_ready === 1'b1) begin
      if (label_queue.size() > 0) begin
        void'(label_queue.pop_front());
      end
      label_moved <= 1'b1;
    end
  end

  always @(negedge core_clk) begin
    if (core_flush) begin
      label_valid <= 1'b0;
    end else if (label_moved || label_valid !== 1'b1) begin
      if (label_queue.size() > 0 && chance(RNG_LABEL, label_valid_pct)) begin
        label_valid <= 1'b1;
        label_data <= label_queue[0];
      end else begin
        label_valid <= 1'b0;
        label_data <= rnd128(RNG_LABEL);
      end
    end
  end

  // Random words: all zeros, all ones, or random
  bit rand_moved;
  always @(posedge core_clk) begin
    rand_moved <= 1'b0;
    if (rand_valid === 1'b1 && rand_ready === 1'b1) begin
      rand_moved <= 1'b1;
      rand_words_sent <= rand_words_sent + 1;
      rand_words.push_back(rand_data);
    end
  end

  always @(negedge core_clk) begin
    if (core_flush) begin
      rand_valid <= 1'b0;
    end else if (rand_moved || rand_valid !== 1'b1) begin
      if (chance(RNG_RAND, rand_valid_pct)) begin
        rand_valid <= 1'b1;
        rand_data <= (model_random == 0) ? 32'h0 : (model_random == 1) ? 32'hFFFF_FFFF : rnd(RNG_RAND);
      end else begin
        rand_valid <= 1'b0;
        rand_data <= rnd(RNG_RAND);
      end
    end
  end

  // Queue a gate; an INPUT carries its label to the port and to the scoreboard
  task automatic send(descriptor_t d, logic [127:0] label = '0, int gap = 0);
    desc_item_t item;
    logic [127:0] word;
    word = encode(d);
    word[127:76] = '0;
    item.word = word;
    item.gap = 32'(gap);
    desc_queue.push_back(item);
    if (d.opcode == OP_INPUT) begin
      label_queue.push_back(label);
      model_inputs.push_back(label);
    end
  endtask

  // Monitors of the output streams

  logic [127:0] record_first;
  bit record_half;
  bit record_stall;
  logic [127:0] record_stall_data;
  bit color_stall;
  logic [32:0] color_stall_data;
  bit reset_quiet_core;
  longint record_cycles [$];
  logic [2:0] record_slices [$];
  longint color_cycle_of [logic [31:0]];
  logic [255:0] record_received [logic [31:0]];
  logic [32:0] color_received [logic [31:0]];
  longint random_ones_used;
  longint random_bits_inferred;
  longint random_bits_unknown;

  task automatic check_record(logic [127:0] first, logic [127:0] second);
    logic [31:0] gate;
    record_expect_t expected;
    bit match;
    gate = second[127:96];
    if (!record_expected.exists(gate)) begin
      error($sformatf("record of gate %h not expected: %h %h", gate, first, second));
      return;
    end
    expected = record_expected[gate];
    if (expected.check) begin
      match = ({second, first} == expected.beats) || (expected.two && {second, first} == expected.other);
      and_records_checked++;
    end else begin
      match = (second[127:69] == expected.beats[255:197]);
    end

    // Infer the gate's random bit from the record it matches
    if (expected.check && expected.two && match) begin
      random_ones_used += ({second, first} == expected.other) ? 1 : 0;
      random_bits_inferred++;
    end else if (model_random > 1) begin
      random_bits_unknown++;
    end
    if (!match) begin
      error($sformatf("record of gate %h is %h %h, expected %h %h%s", gate, first, second,
                      expected.beats[127:0], expected.beats[255:128],
                      expected.two ? $sformatf(" or %h %h", expected.other[127:0], expected.other[255:128]) : ""));
    end
    record_expected.delete(gate);
    record_received[gate] = {second, first};
    record_cycles.push_back(core_cycle);
    record_slices.push_back(second[71:69]);
  endtask

  always @(posedge core_clk) begin
    // A reset may drop a beat that has not moved
    if (core_rst_n !== 1'b1 || core_cycle < core_reset_rise + 4) begin
      record_stall = 1'b0;
      color_stall = 1'b0;
    end
    if (record_stall && (rec_valid !== 1'b1 || rec_data !== record_stall_data)) begin
      error_now("rec_valid or rec_data changed before the beat moved");
    end
    if (color_stall && (color_valid !== 1'b1 || color_data !== color_stall_data)) begin
      error_now("color_valid or color_data changed before the beat moved");
    end
    record_stall <= (rec_valid === 1'b1 && rec_ready !== 1'b1 && !reset_quiet_core);
    record_stall_data <= rec_data;
    color_stall <= (color_valid === 1'b1 && color_ready !== 1'b1 && !reset_quiet_core);
    color_stall_data <= color_data;

    if (!outputs_known) begin
      record_stall <= 1'b0;
      color_stall <= 1'b0;
    end else if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      records_received++;
      if (reset_quiet_core) begin
        error_now("record beat during a core reset");
      end else if (!record_half) begin
        record_first = rec_data;
        record_half = 1'b1;
      end else begin
        record_half = 1'b0;
        check_record(record_first, rec_data);
      end
    end

    if (outputs_known && color_valid === 1'b1 && color_ready === 1'b1) begin
      colors_received++;
      if (reset_quiet_core) begin
        error_now("color beat during a core reset");
      end else if (!color_expected.exists(color_data[32:1])) begin
        error_now($sformatf("color beat %h not expected", color_data));
      end else begin
        if (color_expected[color_data[32:1]].check && color_expected[color_data[32:1]].beat != color_data) begin
          error_now($sformatf("color beat of gate %h is %h, expected %h", color_data[32:1], color_data,
                              color_expected[color_data[32:1]].beat));
        end
        color_cycle_of[color_data[32:1]] = core_cycle;
        color_received[color_data[32:1]] = color_data;
        color_expected.delete(color_data[32:1]);
      end
    end
  end

  always @(negedge core_clk) begin
    rec_ready <= chance(RNG_REC, rec_ready_pct);
    color_ready <= chance(RNG_COLOR, color_ready_pct);
  end

  // Outputs must be known once the reset has acted
  bit outputs_known;
  always @(posedge core_clk) begin
    if (outputs_known && $isunknown({desc_ready, label_ready, rand_ready, rec_valid, color_valid})) begin
      error_now("a core handshake output is unknown");
    end
    if (outputs_known && rec_valid === 1'b1 && $isunknown(rec_data)) begin
      error_now("rec_data is unknown while valid");
    end
    if (outputs_known && color_valid === 1'b1 && $isunknown(color_data)) begin
      error_now("color_data is unknown while valid");
    end
  end

  // AHB-Lite manager

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  logic [31:0] shadow_reg [8];
  longint ahb_address_cycle;

  // One transfer; returns the read data and whether the response was ERROR
  task automatic ahb_transfer(logic write, logic [7:0] address, logic [2:0] size, logic [1:0] trans,
                              logic [31:0] wdata, output logic [31:0] rdata, output logic failed);
    int cycles;
    @(negedge fab_clk);

    // Start no transfer before the third fabric cycle after the reset pin rises, since the cluster ignores one
    // presented while its synchronized reset is active and still answers it with hreadyout high
    while (fab_rst_n !== 1'b1 || fab_cycle < fab_reset_rise + 2) begin
      @(negedge fab_clk);
    end
    ahb_address_cycle = fab_cycle + 1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    cycles = 0;
    do begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > 1000) begin
        error("ahb_hreadyout stays low");
        break;
      end
    end while (ahb_hreadyout !== 1'b1);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = 8'(rnd(RNG_DATA));
    ahb_hwdata = wdata;
    @(posedge fab_clk);
    failed = 1'b0;
    if (ahb_hreadyout === 1'b1) begin
      if (ahb_hresp !== 1'b0) begin
        error($sformatf("AHB transfer at %02h: one-cycle response with hresp %b", address, ahb_hresp));
      end
    end else begin
      if (ahb_hresp !== 1'b1) begin
        error($sformatf("AHB transfer at %02h: wait state with hresp %b", address, ahb_hresp));
      end
      @(posedge fab_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
        error($sformatf("AHB transfer at %02h: ERROR response lasts more than two cycles", address));
      end
      failed = 1'b1;
    end
    rdata = ahb_hrdata;
    @(negedge fab_clk);
    ahb_hwdata = rnd(RNG_DATA);
  endtask

  task automatic ahb_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic failed;
    ahb_transfer(1'b1, address, 3'd2, HTRANS_NONSEQ, data, rdata, failed);
    if (failed) begin
      error($sformatf("AHB write of %h to %02h got ERROR", data, address));
    end
  endtask

  task automatic ahb_read(logic [7:0] address, output logic [31:0] data);
    logic failed;
    ahb_transfer(1'b0, address, 3'd2, HTRANS_NONSEQ, 32'(rnd(RNG_DATA)), data, failed);
    if (failed) begin
      error($sformatf("AHB read of %02h got ERROR", address));
    end
    if ($isunknown(data)) begin
      error($sformatf("AHB read of %02h is unknown: %h", address, data));
    end
  endtask

  task automatic ahb_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      error($sformatf("%s: register %02h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
    if (status[31:16] !== '0 || status[7:4] !== '0) begin
      error($sformatf("STATUS %h has reserved bits set", status));
    end
  endtask

  // Write the offset and tweak base, then wait for them to reach the slices
  task automatic configure(logic [127:0] offset, logic [63:0] tweak);
    for (int i = 0; i < 4; i++) begin
      ahb_write(REG_OFFSET_0 + 8'(4 * i), offset[32 * i +: 32]);
    end
    ahb_write(REG_TWEAK_0, tweak[31:0]);
    ahb_write(REG_TWEAK_0 + 8'd4, tweak[63:32]);
    wait_config();
    model_offset = offset | 128'd1;
    model_tweak = tweak;
    model_config_unsettled = 1'b0;
    $display("configured offset %h tweak %h", model_offset, model_tweak);
  endtask

  task automatic wait_config();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 200) begin
        error("cfg_pending does not clear");
        break;
      end
    end while (status[1] !== 1'b0);
  endtask

  // Resets

  longint core_reset_fall;
  longint core_reset_rise;
  bit fab_quiet;

  // Outputs are quiet from a few cycles after the pin falls until it has risen
  always @(posedge core_clk) begin
    if (!core_rst_n && core_cycle >= core_reset_fall + 5) begin
      reset_quiet_core <= 1'b1;
    end else if (core_rst_n && core_cycle >= core_reset_rise + 2) begin
      reset_quiet_core <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (reset_quiet_core && outputs_known) begin
      if (desc_ready !== 1'b0 || label_ready !== 1'b0 || rand_ready !== 1'b0) begin
        error_now("a ready is high during the core reset");
      end
      if (rec_valid !== 1'b0 || color_valid !== 1'b0) begin
        error_now("rec_valid or color_valid is high during the core reset");
      end
    end
  end

  // AHB-Lite stays ready with OKAY from when the fabric reset acts until it ends
  always @(posedge fab_clk) begin
    if (!fab_rst_n && fab_cycle >= fab_reset_fall + 4) begin
      fab_quiet <= 1'b1;
    end else if (fab_rst_n && fab_cycle >= fab_reset_rise + 2) begin
      fab_quiet <= 1'b0;
    end
    if (fab_quiet && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      error_now($sformatf("ahb_hreadyout %b and ahb_hresp %b during the fabric reset, %0d fabric cycles after %s",
                          ahb_hreadyout, ahb_hresp, fab_rst_n ? fab_cycle - fab_reset_rise : fab_cycle - fab_reset_fall,
                          fab_rst_n ? "the pin rose" : "the pin fell"));
    end
  end

  task automatic core_reset_fall_now();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_fall = core_cycle;
    core_flush = 1'b1;
    desc_queue.delete();
    label_queue.delete();
    model_outstanding_optional();
  endtask

  task automatic core_reset_rise_now();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_rise = core_cycle;
    model_drop_optional();
    model_reset_labels();
    bank_counts_clear();
    record_half = 1'b0;
    core_flush = 1'b0;
  endtask

  task automatic fab_reset_fall_now();
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    fab_reset_fall = fab_cycle;
  endtask

  task automatic fab_reset_rise_now();
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    fab_reset_rise = fab_cycle;
  endtask

  // Both resets from power-up
  task automatic power_up(int core_cycles, int fab_cycles);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_flush = 1'b1;
    fork
      begin
        repeat (6) @(posedge core_clk);
        outputs_known = 1'b1;
      end
      begin
        repeat (core_cycles) @(posedge core_clk);
        core_reset_rise_now();
      end
      begin
        repeat (fab_cycles) @(posedge fab_clk);
        fab_reset_rise_now();
      end
    join
    outputs_known = 1'b1;
    $asserton;
  endtask

  // Wait for the cluster to take descriptors again
  task automatic wait_desc_ready(int limit, output int cycles);
    cycles = 0;
    while (desc_ready !== 1'b1 && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (desc_ready !== 1'b1) begin
      error($sformatf("desc_ready not high within %0d cycles", limit));
    end
  endtask

  // Draining and status

  task automatic drain(int limit = 20000);
    int cycles;
    cycles = 0;
    while ((desc_queue.size() > 0 || outstanding() > 0) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (desc_queue.size() > 0) begin
      error($sformatf("%0d descriptors not accepted after %0d cycles; head %s", desc_queue.size(), limit,
                      describe(decode(desc_queue[0].word))));
    end
    if (outstanding() > 0) begin
      error($sformatf("%0d records or color beats missing after %0d cycles", outstanding(), limit));
      foreach (record_expected[gate]) begin
        if (!record_expected[gate].optional) begin
          $display("  missing record of gate %h", gate);
        end
      end
      foreach (color_expected[gate]) begin
        if (!color_expected[gate].optional) begin
          $display("  missing color beat of gate %h", gate);
        end
      end
    end
  endtask

  // Idle must show once every gate has finished
  task automatic expect_idle(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      repeat (4) @(posedge fab_clk);
      read_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 100);
    if (status[0] !== 1'b1) begin
      error($sformatf("%s: STATUS %h never shows idle", what, status));
    end
    if (status[3] !== model_bad_opcode) begin
      error($sformatf("%s: STATUS.bad_opcode is %b, expected %b", what, status[3], model_bad_opcode));
    end
    if (status[15:8] !== 8'h00) begin
      error($sformatf("%s: STATUS.stalled is %h with no held gate", what, status[15:8]));
    end
    check_bank_counts(what);
  endtask

  // Compare every SRAM's reads and writes with the model
  task automatic check_bank_counts(string what);
    int slice_of;
    int bank_of;
    bit placed [SLICES][4];
    longint reads;
    longint writes;
    int differ;

    if (bank_reads.num() != 4 * SLICES) begin
      error($sformatf("%s: %0d label SRAMs count their accesses, expected %0d (build with GCE_BANK_COUNT)", what,
                      bank_reads.num(), 4 * SLICES));
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < 4; b++) begin
        placed[s][b] = 1'b0;
      end
    end
    differ = 0;
    reads = 0;
    writes = 0;
    foreach (bank_reads[path]) begin
      slice_of = number_after(path, "u_slice_");
      bank_of = number_after(path, "bank");
      if (slice_of < 0 || slice_of >= SLICES || bank_of < 0 || bank_of > 3 || placed[slice_of][bank_of]) begin
        error($sformatf("%s: no slice and bank for the SRAM at %s", what, path));
        return;
      end
      placed[slice_of][bank_of] = 1'b1;
      reads += bank_reads[path];
      writes += bank_writes[path];
      if (bank_reads[path] != implied_reads[slice_of][bank_of]
          || bank_writes[path] != implied_writes[slice_of][bank_of]) begin
        error($sformatf("%s: slice %0d bank %0d made %0d reads and %0d writes, the gates imply %0d and %0d", what,
                        slice_of, bank_of, bank_reads[path], bank_writes[path], implied_reads[slice_of][bank_of],
                        implied_writes[slice_of][bank_of]));
        differ++;
      end
    end
    $display("%s: %0d bank reads and %0d bank writes, %0d of %0d banks as the gates imply", what, reads, writes,
             4 * SLICES - differ, 4 * SLICES);
  endtask

  // Gate stream generator, with its own view of which labels are readable

  byte gen_state [SLICES][ADDRESSES];
  int gen_pool [$];
  logic [31:0] gen_gate;

  int gen_and_pct;
  int gen_xor_pct;
  int gen_not_pct;
  int gen_output_pct;
  int gen_input_pct;
  int gen_reserved_pct;
  int gen_full_mask_pct;
  int gen_zero_mask_pct;
  int gen_same_bank_pct;
  int gen_same_address_pct;

  task automatic gen_reset(int pool_size);
    int address;
    for (int s = 0; s < SLICES; s++) begin
      for (int a = 0; a < ADDRESSES; a++) begin
        gen_state[s][a] = NEVER;
      end
    end
    gen_pool.delete();
    while (gen_pool.size() < pool_size) begin
      address = rnd_range(RNG_TEST, 0, ADDRESSES - 1);
      if (!(address inside {gen_pool})) begin
        gen_pool.push_back(address);
      end
    end
  endtask

  function automatic logic [31:0] next_gate();
    gen_gate = gen_gate + 32'd1 + 32'(rnd(RNG_TEST) % 5);
    return gen_gate;
  endfunction

  function automatic logic [7:0] gen_mask(int here);
    if (chance(RNG_TEST, gen_zero_mask_pct)) begin
      return 8'h00;
    end
    if (chance(RNG_TEST, gen_full_mask_pct)) begin
      return 8'hFF;
    end
    return 8'(rnd(RNG_TEST)) | (chance(RNG_TEST, 70) ? (8'd1 << here) : 8'd0);
  endfunction

  // Record in the generator's view what a queued gate leaves readable
  task automatic gen_note(descriptor_t d, bit clean);
    if (d.opcode <= OP_INPUT && d.opcode != OP_OUTPUT) begin
      for (int s = 0; s < SLICES; s++) begin
        if (d.mask[s]) begin
          gen_state[s][d.wire_out] = clean ? CLEAN : UNKNOWN;
        end
      end
    end
  endtask

  task automatic gen_input(int wire_out, logic [7:0] mask, int gap = 0);
    descriptor_t d;
    d = make_gate(OP_INPUT, rnd_range(RNG_TEST, 0, 7), 0, 0, wire_out, mask, next_gate());
    send(d, rnd128(RNG_TEST), gap);
    gen_note(d, 1'b1);
  endtask

  // One random gate among the labels its slice can read
  task automatic gen_random_gate();
    int here;
    int choice;
    int readable [$];
    int same_bank [$];
    int first;
    int second;
    logic [2:0] opcode;
    descriptor_t d;

    here = rnd_range(RNG_TEST, 0, SLICES - 1);
    readable = gen_pool.find(x) with (gen_state[here][x] == CLEAN);
    choice = rnd_range(RNG_TEST, 0, 99);
    if (readable.size() < 2 || choice < gen_input_pct) begin
      gen_input(gen_pool[rnd_range(RNG_TEST, 0, gen_pool.size() - 1)], gen_mask(here) | (8'd1 << here));
      return;
    end
    choice -= gen_input_pct;
    if (choice < gen_and_pct) begin
      opcode = OP_AND;
    end else if (choice < gen_and_pct + gen_xor_pct) begin
      opcode = OP_XOR;
    end else if (choice < gen_and_pct + gen_xor_pct + gen_not_pct) begin
      opcode = OP_NOT;
    end else if (choice < gen_and_pct + gen_xor_pct + gen_not_pct + gen_output_pct) begin
      opcode = OP_OUTPUT;
    end else if (chance(RNG_TEST, gen_reserved_pct)) begin
      opcode = 3'(rnd_range(RNG_TEST, 5, 7));
    end else begin
      opcode = OP_XOR;
    end

    first = readable[rnd_range(RNG_TEST, 0, readable.size() - 1)];
    second = readable[rnd_range(RNG_TEST, 0, readable.size() - 1)];
    if (chance(RNG_TEST, gen_same_address_pct)) begin
      second = first;
    end else if (chance(RNG_TEST, gen_same_bank_pct)) begin
      same_bank = readable.find(x) with (x[9:8] == first[9:8] && x != first);
      if (same_bank.size() > 0) begin
        second = same_bank[rnd_range(RNG_TEST, 0, same_bank.size() - 1)];
      end
    end
    d = make_gate(opcode, here, first, second, gen_pool[rnd_range(RNG_TEST, 0, gen_pool.size() - 1)],
                  gen_mask(here), next_gate());
    if (opcode > OP_OUTPUT) begin
      d.wire_a = 10'(rnd(RNG_TEST));
      d.wire_b = 10'(rnd(RNG_TEST));
    end
    send(d);
    if (opcode <= OP_OUTPUT) begin
      gen_note(d, !(opcode == OP_AND && model_random > 1));
    end
  endtask

  task automatic gen_defaults();
    gen_and_pct = 30;
    gen_xor_pct = 25;
    gen_not_pct = 12;
    gen_output_pct = 15;
    gen_input_pct = 12;
    gen_reserved_pct = 0;
    gen_full_mask_pct = 10;
    gen_zero_mask_pct = 4;
    gen_same_bank_pct = 10;
    gen_same_address_pct = 4;
  endtask

  // Queue a stream and wait until it has all come back
  task automatic random_stream(int count, string what);
    $display("%s: %0d random gates", what, count);
    for (int i = 0; i < count; i++) begin
      gen_random_gate();
    end
    drain();
    $display("%s: done, %0d admitted, %0d AND records checked", what, admitted_total, and_records_checked);
  endtask

  `include "tb/gce_cluster_tb_tests.svh"

  // Run

  int watchdog_ns;

  initial begin
    // Turn assertions off until both resets have acted, since a random start state means nothing before then
    $assertoff;
    errors = 0;
    core_cycle = 0;
    fab_cycle = 0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_reset_fall = 0;
    core_reset_rise = 0;
    fab_reset_fall = 0;
    fab_reset_rise = 0;
    fab_quiet = 1'b0;
    reset_quiet_core = 1'b0;
    outputs_known = 1'b0;
    core_flush = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    label_valid = 1'b0;
    label_data = '0;
    rand_valid = 1'b0;
    rand_data = '0;
    rec_ready = 1'b0;
    color_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_moved = 1'b0;
    label_moved = 1'b0;
    rand_moved = 1'b0;
    desc_idle = 0;
    record_half = 1'b0;
    record_stall = 1'b0;
    color_stall = 1'b0;
    rand_words_sent = '0;
    random_ones_used = 0;
    random_bits_inferred = 0;
    random_bits_unknown = 0;
    admitted_total = 0;
    admitted_and = 0;
    admitted_accesses = 0;
    admitted_exchange = 0;
    records_received = 0;
    colors_received = 0;
    and_records_checked = 0;
    model_offset = 128'd1;
    model_tweak = '0;
    model_config_unsettled = 1'b0;
    model_random = 0;
    model_reset_labels();
    desc_valid_pct = 100;
    label_valid_pct = 100;
    rand_valid_pct = 100;
    rec_ready_pct = 100;
    color_ready_pct = 100;
    gen_defaults();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int i = 0; i < 7; i++) begin
      rng_state[i] = {32'(seed), 32'(i * 7919 + 17)};
      void'(rnd(i));
    end
    gen_gate = rnd(RNG_TEST);
    fab_phase_ns = real'(rnd(RNG_TEST) % 1000) / 1000.0;
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) begin
      watchdog_ns = 400000;
    end
    $display("gce_cluster_tb: test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    run_test(test_name);

    repeat (20) @(posedge core_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(real'(watchdog_ns));
    $display("BENCH FAIL watchdog after %0d ns in test %s", watchdog_ns, test_name);
    $finish;
  end

endmodule
