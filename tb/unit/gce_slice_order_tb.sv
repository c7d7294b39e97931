// Slice order bench
module gce_slice_order_tb #(
  parameter int ENGINES = 2
);

  localparam int SLICE = 2;
  localparam int OTHER = 5;
  localparam int GATES = 6;
  localparam int SLOTS = 8;
  localparam int A0 = 'h000;
  localparam int A1 = 'h001;
  localparam int A2 = 'h100;
  localparam int OP_XOR = 0;
  localparam int OP_AND = 1;
  localparam int OP_NOT = 2;
  localparam int OP_INPUT = 3;
  localparam int FOLLOW = 30;

  logic         clock;
  logic         reset_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_config = 1'b0;
  logic [81:0]  cmd_data = '0;
  logic [127:0] cmd_label = '0;
  logic         cmd_window_free;
  logic         cmd_landed;
  logic [5:0]   cmd_landed_tag;
  logic         cmd_idle;
  logic         cmd_stalled;
  logic         xout_valid;
  logic [127:0] xout_label;
  logic [5:0]   xout_tag;
  logic [7:0]   xout_mask;
  logic         xin_valid = 1'b0;
  logic [127:0] xin_label = '0;
  logic [5:0]   xin_tag = '0;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         rec_last;
  logic         color_valid;
  logic [32:0]  color_data;
  logic         rand_valid = 1'b0;
  logic         rand_ready;
  logic         rand_data = 1'b0;
  logic [5:0]   scan_out;

  gce_slice #(
    .ENGINES (ENGINES)
  ) dut (
    .core_clk        (clock),
    .core_rst_n      (reset_n),
    .cmd_slice       (3'(SLICE)),
    .cmd_valid       (cmd_valid),
    .cmd_config      (cmd_config),
    .cmd_data        (cmd_data),
    .cmd_label       (cmd_label),
    .cmd_window_free (cmd_window_free),
    .cmd_landed      (cmd_landed),
    .cmd_landed_tag  (cmd_landed_tag),
    .cmd_idle        (cmd_idle),
    .cmd_stalled     (cmd_stalled),
    .xout_valid      (xout_valid),
    .xout_ready      (1'b1),
    .xout_label      (xout_label),
    .xout_tag        (xout_tag),
    .xout_mask       (xout_mask),
    .xin_valid       (xin_valid),
    .xin_label       (xin_label),
    .xin_tag         (xin_tag),
    .rec_valid       (rec_valid),
    .rec_ready       (1'b1),
    .rec_data        (rec_data),
    .rec_last        (rec_last),
    .color_valid     (color_valid),
    .color_ready     (1'b1),
    .color_data      (color_data),
    .rand_valid      (rand_valid),
    .rand_ready      (rand_ready),
    .rand_data       (rand_data),
    .scan_en         (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out)
  );

  initial begin
    clock = 1'b0;
    forever begin
      #5 clock = ~clock;
    end
  end

  // Model vectors of the AND gates, in the generator's order
  logic [127:0] delta;
  logic [63:0]  tweak_base;
  logic [127:0] and_a [GATES];
  logic [127:0] and_b [GATES];
  logic         and_r [GATES];
  logic [31:0]  and_gate [GATES];
  logic [127:0] and_c [GATES];
  logic [63:0]  and_g0 [GATES];
  logic [63:0]  and_g1 [GATES];
  logic [63:0]  and_g2 [GATES];
  logic [4:0]   and_z [GATES];

  // Cycle count, with cycle 0 of a run at its base. The counter moves at the rising edge and is read at the
  // falling edge only, where every signal of the cycle has settled.
  longint cycle = 0;
  longint base = 0;
  logic   logging = 1'b0;

  initial begin
    forever begin
      @(posedge clock);
      cycle++;
    end
  end

  // Beats of a run, by the cycle in which they sit in the command and exchange input registers
  logic [81:0]  beat_data [int];
  logic [127:0] beat_label [int];
  logic [5:0]   arrival_tag [int];
  logic [127:0] arrival_label [int];
  logic         random_bits [$];

  // What the run showed: issue steps by gate index, landings by tag, port beats by tag or gate index
  longint       ready_at [int];
  longint       eligible_at [int];
  longint       lost_at [int];
  int           lost_count [int];
  longint       issue_at [int];
  longint       second_at [int];
  longint       local_at [$];
  logic [3:0]   bank_used [longint];
  longint       landed_at [int];
  int           landed_order [$];
  longint       xout_at [int];
  logic [127:0] xout_seen [int];
  logic [7:0]   xout_mask_seen [int];
  longint       record_at [int];
  logic [127:0] record_first [int];
  logic [127:0] record_second [int];
  logic [127:0] first_beat;

  // Sample the slice in the middle of each cycle
  // The issue steps, the local write and the bank accesses come from the slice's internal signals (pick, issue,
  // second read, eligible and ready bits), since the ports show an issue only through the gate's later beats. This
  // bench alone reads them. Landings, labels and records come from the ports.
  initial begin
    longint now;
    int     gate;
    forever begin
    @(negedge clock);
    now = cycle - base;
    if (logging) begin
      for (int s = 0; s < SLOTS; s++) begin
        gate = int'(dut.slot_gate[s]);
        if (dut.u_issue_window.valid[s] && !dut.u_issue_window.issued[s] && dut.u_issue_window.ready_a[s]
            && (dut.u_issue_window.ready_b[s] || !dut.u_issue_window.needs_b[s]) && !ready_at.exists(gate)) begin
          ready_at[gate] = now;
        end
        if (dut.u_issue_window.eligible[s] && !eligible_at.exists(gate)) begin
          eligible_at[gate] = now;
        end
      end
      if (dut.pick_valid) begin
        gate = int'(dut.slot_gate[dut.pick_slot]);
        if (dut.issue_fire) begin
          issue_at[gate] = now;
        end else begin
          if (!lost_at.exists(gate)) begin
            lost_at[gate] = now;
            lost_count[gate] = 0;
          end
          lost_count[gate]++;
        end
      end
      if (dut.second_read) begin
        second_at[int'(dut.slot_gate[dut.second_slot])] = now;
      end
      if (dut.local_valid) begin
        local_at.push_back(now);
      end
      bank_used[now] = dut.bank_access;

      // The landing report is registered, so it shows the landing of the cycle before
      if (cmd_landed) begin
        landed_at[int'(cmd_landed_tag)] = now - 1;
        landed_order.push_back(int'(cmd_landed_tag));
      end
      if (xout_valid) begin
        xout_at[int'(xout_tag)] = now;
        xout_seen[int'(xout_tag)] = xout_label;
        xout_mask_seen[int'(xout_tag)] = xout_mask;
      end
      if (rec_valid && !rec_last) begin
        first_beat = rec_data;
      end
      if (rec_valid && rec_last) begin
        record_at[int'(rec_data[127:96])] = now;
        record_first[int'(rec_data[127:96])] = first_beat;
        record_second[int'(rec_data[127:96])] = rec_data;
      end
    end

    // Offer the next random bit. Ready is a register, so a bit offered here moves at the next edge.
    rand_valid = random_bits.size() != 0;
    rand_data = random_bits.size() != 0 ? random_bits[0] : 1'b0;
    if (rand_valid && rand_ready) begin
      void'(random_bits.pop_front());
    end
    end
  end

  function automatic longint seen_at(longint times [int], int key);
    return times.exists(key) ? times[key] : -1;
  endfunction

  // Checks, counted by case
  // +skew=<case> makes every expectation of that case wrong on purpose: cycles one later, labels with bit 0
  // flipped and conditions inverted. Every check of the case must then fail.
  string current;
  string skew;
  int    passed = 0;
  int    failed = 0;
  int    case_checks;
  int    case_failed;

  function automatic logic skewed();
    return skew == current;
  endfunction

  task automatic result(logic condition, string what, string detail);
    case_checks++;
    if (condition) begin
      passed++;
    end else begin
      failed++;
      case_failed++;
      $display("  FAIL %s: %s (%s)", current, what, detail);
    end
  endtask

  task automatic expect_cycle(string what, longint seen, longint expected);
    expected += longint'(skewed());
    result(seen == expected, what, $sformatf("cycle %0d, expected %0d", seen, expected));
  endtask

  task automatic expect_cycles(string what, longint seen, longint expected);
    expected += longint'(skewed());
    result(seen == expected, what, $sformatf("%0d cycles, expected %0d", seen, expected));
  endtask

  task automatic expect_label(string what, logic present, logic [127:0] seen, logic [127:0] expected);
    expected ^= 128'(skewed());
    result(present && seen === expected, what, present ? $sformatf("%h, expected %h", seen, expected) : "missing");
  endtask

  task automatic expect_true(string what, logic condition);
    result(condition ^ skewed(), what, "false");
  endtask

  // Labels that the slice sent to the exchange
  task automatic expect_xout(string what, int tag, logic [127:0] expected, logic [7:0] mask);
    expect_label({what, ": exchange label"}, xout_seen.exists(tag), xout_seen[tag], expected);
    expect_label({what, ": exchange mask"}, xout_mask_seen.exists(tag), 128'(xout_mask_seen[tag]), 128'(mask));
  endtask

  // Records and C0 of one AND gate against the model
  task automatic expect_and(string what, int index, int wire_out, int tag);
    int gate;
    logic present;
    gate = int'(and_gate[index]);
    present = record_first.exists(gate);
    expect_label({what, ": G0 and G1"}, present, record_first[gate], {and_g1[index], and_g0[index]});
    expect_label({what, ": G2"}, present, 128'(record_second[gate][63:0]), 128'(and_g2[index]));
    expect_label({what, ": control bits"}, present, 128'(record_second[gate][68:64]), 128'(and_z[index]));
    expect_label({what, ": slice, wire and zero field"}, present, 128'(record_second[gate][95:69]),
                 128'({14'd0, 10'(wire_out), 3'(SLICE)}));
    if (tag >= 0) begin
      expect_xout({what, " C0"}, tag, and_c[index], 8'(1 << OTHER));
    end
  endtask

  function automatic logic [127:0] random_label();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [81:0] descriptor(int opcode, int slice, int wire_a, int wire_b, int wire_out, int mask, int gate, int tag);
    return {6'(tag), 32'(gate), 8'(mask), 10'(wire_out), 10'(wire_b), 10'(wire_a), 3'(slice), 3'(opcode)};
  endfunction

  // Schedule a beat in the command register, or a label in the exchange input register, in cycle k
  function automatic void gate_at(int k, int opcode, int slice, int wire_a, int wire_b, int wire_out, int mask, int gate, int tag);
    beat_data[k] = descriptor(opcode, slice, wire_a, wire_b, wire_out, mask, gate, tag);
    beat_label[k] = '0;
  endfunction

  function automatic void input_at(int k, int wire_out, int tag, logic [127:0] label);
    beat_data[k] = descriptor(OP_INPUT, 0, 0, 0, wire_out, 1 << SLICE, 0, tag);
    beat_label[k] = label;
  endfunction

  function automatic void arrival_at(int k, int tag, logic [127:0] label);
    arrival_tag[k] = 6'(tag);
    arrival_label[k] = label;
  endfunction

  // Reset the slice, load the offset and tweak base, and start counting from cycle 0
  task automatic start_run(string name, logic reference);
    if (reference) begin
      $display("gce_slice_order_tb: %s, reference run", name);
    end else begin
      $display("gce_slice_order_tb: %s", name);
    end
    logging = 1'b0;
    reset_n = 1'b0;
    random_bits.delete();
    repeat (8) @(negedge clock);
    reset_n = 1'b1;
    cmd_valid = 1'b1;
    cmd_config = 1'b1;
    cmd_data = 82'(tweak_base);
    cmd_label = delta & ~128'd1;
    @(negedge clock);
    cmd_valid = 1'b0;
    cmd_config = 1'b0;
    repeat (4) @(negedge clock);

    beat_data.delete();
    beat_label.delete();
    arrival_tag.delete();
    arrival_label.delete();
    ready_at.delete();
    eligible_at.delete();
    lost_at.delete();
    lost_count.delete();
    issue_at.delete();
    second_at.delete();
    local_at.delete();
    bank_used.delete();
    landed_at.delete();
    landed_order.delete();
    xout_at.delete();
    xout_seen.delete();
    xout_mask_seen.delete();
    record_at.delete();
    record_first.delete();
    record_second.delete();
    base = cycle;
    logging = 1'b1;
  endtask

  // Drive the scheduled beats, each one cycle before its register holds it, then wait for the slice to drain
  task automatic play();
    int last;
    int cycles;
    last = 0;
    foreach (beat_data[k]) begin
      last = k > last ? k : last;
    end
    foreach (arrival_tag[k]) begin
      last = k > last ? k : last;
    end
    for (int k = 1; k <= last; k++) begin
      if (cycle - base != longint'(k) - 1) begin
        $display("gce_slice_order_tb: beat of cycle %0d driven in cycle %0d", k, cycle - base);
        $fatal(1);
      end
      cmd_valid = beat_data.exists(k);
      cmd_data = beat_data.exists(k) ? beat_data[k] : '0;
      cmd_label = beat_data.exists(k) ? beat_label[k] : '0;
      xin_valid = arrival_tag.exists(k);
      xin_tag = arrival_tag.exists(k) ? arrival_tag[k] : '0;
      xin_label = arrival_tag.exists(k) ? arrival_label[k] : '0;
      @(negedge clock);
    end
    cmd_valid = 1'b0;
    xin_valid = 1'b0;

    // Let the last beat reach the registered idle flag
    cycles = 0;
    repeat (3) @(negedge clock);
    while (!cmd_idle && cycles < 1000) begin
      @(negedge clock);
      cycles++;
    end
    logging = 1'b0;
    show_run();
    if (!cmd_idle) begin
      $display("gce_slice_order_tb: slice not idle 1,000 cycles after the last beat");
    end
    expect_true("slice drains", cmd_idle === 1'b1);
  endtask

  // Print the issue and landing cycles of the run
  task automatic show_run();
    string line;
    int    gates [$];
    foreach (issue_at[gate]) begin
      gates.push_back(gate);
    end
    gates.sort() with (issue_at[item]);
    line = "  issued:";
    foreach (gates[i]) begin
      line = {line, i == 0 ? " " : ", ", $sformatf("gate %h in c%0d", gates[i], issue_at[gates[i]])};
      if (lost_at.exists(gates[i])) begin
        line = {line, $sformatf(" (lost a bank in c%0d)", lost_at[gates[i]])};
      end
    end
    $display("%s", line);
    line = "  landed:";
    foreach (landed_order[i]) begin
      line = {line, i == 0 ? " " : ", ", $sformatf("tag %0d in c%0d", landed_order[i], landed_at[landed_order[i]])};
    end
    $display("%s", line);
  endtask

  task automatic begin_case(string name);
    current = name;
    case_checks = 0;
    case_failed = 0;
  endtask

  task automatic end_case();
    $display("%s: %0d checks, %0d failed", current, case_checks, case_failed);
  endtask

  // INPUT a0 lands in c2. A gate in T announces a1 (tag 1) in c2, and the AND reads a0 through the landed bypass
  // from c4. In c4 the tag 1 label lands in bank 0, so the AND loses, and its banks are held in c5, so the parked
  // INPUT a1 (tag 3) waits and the AND issues. The reference run sends the tag 1 label in c12, after the issue.
  task automatic held_bank_starvation();
    logic [127:0] exchange_a1;
    logic [127:0] input_a1;
    longint       reference_record;
    int           gate;
    gate = int'(and_gate[0]);
    exchange_a1 = random_label();
    input_a1 = random_label();
    begin_case("held_bank_starvation");
    for (int run = 0; run < 2; run++) begin
      logic reference;
      reference = run == 0;
      start_run(current, reference);
      random_bits.push_back(and_r[0]);
      input_at(1, A0, 0, and_a[0]);
      gate_at(2, OP_XOR, OTHER, 'h3F0, 'h3F1, A1, 1 << SLICE, 32'h5101, 1);
      gate_at(3, OP_AND, SLICE, A0, A0, 'h2A0, 1 << OTHER, gate, 2);
      input_at(4, A1, 3, input_a1);
      arrival_at(reference ? 12 : 4, 1, exchange_a1);
      if (!reference) begin
        gate_at(FOLLOW, OP_NOT, SLICE, A1, 0, 'h2A1, 1 << OTHER, 32'h5102, 4);
      end
      play();
      expect_and(reference ? "reference AND" : "AND", 0, 'h2A0, 2);
      expect_cycle("INPUT a0 lands", seen_at(landed_at, 0), 2);
      if (reference) begin
        expect_cycle("reference AND issues when it is first eligible", seen_at(issue_at, gate), 4);
        expect_true("reference AND never loses a bank", !lost_at.exists(gate));
        reference_record = seen_at(record_at, gate);
      end else begin
        expect_cycle("AND first eligible", seen_at(eligible_at, gate), 4);
        expect_cycle("AND loses bank 0", seen_at(lost_at, gate), 4);
        expect_cycle("tag 1 label lands", seen_at(landed_at, 1), 4);
        expect_cycle("AND issues a cycle after it lost", seen_at(issue_at, gate), 5);
        expect_cycles("AND loses a bank in one cycle only", lost_count.exists(gate) ? longint'(lost_count[gate]) : 0, 1);
        expect_cycle("parked INPUT a1 lands after the held cycle", seen_at(landed_at, 3), 6);
        expect_cycles("AND records leave a cycle after the reference run's", seen_at(record_at, gate) - reference_record, 1);
        expect_xout("read of a1 after both writes", 4, input_a1 ^ delta, 8'(1 << OTHER));
      end
    end
    end_case();
  endtask

  // The XOR in S issues in c3 and its local write of a1 is due in c8, when the exchange label of a2 arrives.
  // The a2 label lands in bank 1, the local write claims bank 0 and parks, and the AND that reads a0 and is first
  // eligible in c8 waits although no one uses bank 0. The reference run has no local write (XOR mask zero).
  task automatic unlanded_claim();
    logic [127:0] exchange_a2;
    longint       reference_record;
    int           gate;
    gate = int'(and_gate[1]);
    exchange_a2 = random_label();
    begin_case("unlanded_claim");
    for (int run = 0; run < 2; run++) begin
      logic reference;
      reference = run == 0;
      start_run(current, reference);
      random_bits.push_back(and_r[1]);
      input_at(1, A0, 0, and_a[1]);
      gate_at(2, OP_XOR, SLICE, A0, A0, A1, reference ? 0 : 1 << SLICE, 32'h5201, 1);
      gate_at(3, OP_XOR, OTHER, 'h3F0, 'h3F1, A2, 1 << SLICE, 32'h5202, 2);
      gate_at(7, OP_AND, SLICE, A0, A0, 'h2B0, 1 << OTHER, gate, 3);
      arrival_at(8, 2, exchange_a2);
      if (!reference) begin
        gate_at(FOLLOW, OP_XOR, SLICE, A1, A2, 'h2B1, 1 << OTHER, 32'h5203, 4);
      end
      play();
      expect_and(reference ? "reference AND" : "AND", 1, 'h2B0, 3);
      expect_cycle("XOR issues", seen_at(issue_at, 32'h5201), 3);
      expect_cycle("a2 label lands", seen_at(landed_at, 2), 8);
      if (reference) begin
        expect_cycle("reference AND issues when it is first eligible", seen_at(issue_at, gate), 8);
        reference_record = seen_at(record_at, gate);
      end else begin
        expect_cycle("local write of a1 due", local_at.size() != 0 ? local_at[0] : -1, 8);
        expect_cycle("AND first eligible", seen_at(eligible_at, gate), 8);
        expect_cycle("AND loses bank 0 to the local write", seen_at(lost_at, gate), 8);
        expect_true("bank 0 unused while the AND waits", bank_used.exists(8) && !bank_used[8][0]);
        expect_cycle("AND issues a cycle after it lost", seen_at(issue_at, gate), 9);
        expect_cycle("parked local write lands after the held cycle", seen_at(landed_at, 1), 10);
        expect_cycles("AND records leave a cycle after the reference run's", seen_at(record_at, gate) - reference_record, 1);
        expect_xout("read of a1 and a2 after both writes", 4, and_a[1] ^ and_a[1] ^ exchange_a2, 8'(1 << OTHER));
      end
    end
    end_case();
  endtask

  // The AND reads a1 and a0 in bank 0, issues in c5 and reads a0 in c6. The XOR that reads only a2 in bank 1 has
  // its inputs in c6 but issues in c7. The reference run's AND reads a1 twice, so it makes no second read. T is
  // added to the XOR's mask so that its issue cycle shows on the exchange port.
  task automatic second_read_block();
    logic [127:0] input_a2;
    longint       reference_xout;
    int           index;
    int           gate;
    input_a2 = random_label();
    begin_case("second_read_block");
    for (int run = 0; run < 2; run++) begin
      logic reference;
      reference = run == 0;
      index = reference ? 3 : 2;
      gate = int'(and_gate[index]);
      start_run(current, reference);
      random_bits.push_back(and_r[index]);
      input_at(1, A0, 0, and_b[2]);
      input_at(2, A1, 1, and_a[2]);
      input_at(3, A2, 2, input_a2);
      gate_at(4, OP_AND, SLICE, A1, reference ? A1 : A0, A0, 1 << SLICE, gate, 3);
      gate_at(5, OP_XOR, SLICE, A2, A2, A0, (1 << SLICE) | (1 << OTHER), 32'h5301, 4);
      gate_at(FOLLOW, OP_XOR, SLICE, A0, A1, 'h2C1, 1 << OTHER, 32'h5302, 5);
      play();
      expect_and(reference ? "reference AND" : "AND", index, A0, -1);
      expect_cycle("INPUT a0 lands", seen_at(landed_at, 0), 2);
      expect_cycle("INPUT a1 lands", seen_at(landed_at, 1), 3);
      expect_cycle("INPUT a2 lands", seen_at(landed_at, 2), 4);
      expect_cycle("AND issues", seen_at(issue_at, gate), 5);
      expect_cycle("XOR inputs ready", seen_at(ready_at, 32'h5301), 6);
      expect_true("writes of a0 land in descriptor order", landed_at.exists(3) && landed_at.exists(4) && landed_at[3] < landed_at[4]);
      expect_xout("XOR", 4, input_a2 ^ input_a2, 8'(1 << OTHER));
      expect_xout("read of a0 and a1 after both writes", 5, and_a[2], 8'(1 << OTHER));
      if (reference) begin
        expect_true("reference AND makes no second read", !second_at.exists(gate));
        expect_cycle("reference XOR issues when its inputs are ready", seen_at(issue_at, 32'h5301), 6);
        reference_xout = seen_at(xout_at, 4);
      end else begin
        expect_cycle("AND reads a0 in the cycle after the issue", seen_at(second_at, gate), 6);
        expect_cycle("XOR issues after the second read", seen_at(issue_at, 32'h5301), 7);
        expect_cycles("XOR label leaves a cycle after the reference run's", seen_at(xout_at, 4) - reference_xout, 1);
      end
    end
    end_case();
  endtask

  // Both ANDs have their inputs once a2 lands in c5. In c6 the a1 label lands in bank 0, the older AND loses it,
  // and the younger AND, which reads only bank 1, does not issue. The reference run sends the a1 label in c20.
  task automatic younger_behind_chosen();
    logic [127:0] exchange_a1;
    longint       reference_older;
    longint       reference_younger;
    int           older;
    int           younger;
    older = int'(and_gate[4]);
    younger = int'(and_gate[5]);
    exchange_a1 = random_label();
    begin_case("younger_behind_chosen");
    for (int run = 0; run < 2; run++) begin
      logic reference;
      reference = run == 0;
      start_run(current, reference);
      random_bits.push_back(and_r[4]);
      random_bits.push_back(and_r[5]);
      input_at(1, A0, 0, and_b[4]);
      gate_at(2, OP_XOR, OTHER, 'h3F0, 'h3F1, A1, 1 << SLICE, 32'h5401, 1);
      gate_at(3, OP_XOR, OTHER, 'h3F2, 'h3F3, A2, 1 << SLICE, 32'h5402, 2);
      gate_at(4, OP_AND, SLICE, A2, A0, 'h2D0, 1 << OTHER, older, 3);
      gate_at(5, OP_AND, SLICE, A2, A2, 'h2D1, 1 << OTHER, younger, 4);
      arrival_at(5, 2, and_a[4]);
      arrival_at(reference ? 20 : 6, 1, exchange_a1);
      if (!reference) begin
        gate_at(FOLLOW, OP_NOT, SLICE, A1, 0, 'h2D2, 1 << OTHER, 32'h5403, 5);
      end
      play();
      expect_and(reference ? "reference older AND" : "older AND", 4, 'h2D0, 3);
      expect_and(reference ? "reference younger AND" : "younger AND", 5, 'h2D1, 4);
      expect_cycle("INPUT a0 lands", seen_at(landed_at, 0), 2);
      expect_cycle("a2 label lands", seen_at(landed_at, 2), 5);
      expect_cycle("older AND first eligible", seen_at(eligible_at, older), 6);
      expect_cycle("younger AND first eligible", seen_at(eligible_at, younger), 6);
      expect_true("older AND records leave first", record_at.exists(older) && record_at.exists(younger)
                  && record_at[older] < record_at[younger]);
      if (reference) begin
        expect_cycle("reference older AND issues when it is first eligible", seen_at(issue_at, older), 6);
        reference_older = seen_at(record_at, older);
        reference_younger = seen_at(record_at, younger);
      end else begin
        expect_cycle("a1 label lands", seen_at(landed_at, 1), 6);
        expect_cycle("older AND loses bank 0", seen_at(lost_at, older), 6);
        expect_true("younger AND does not issue in the cycle the older one lost", seen_at(issue_at, younger) > 6);
        expect_cycle("older AND issues a cycle after it lost", seen_at(issue_at, older), 7);
        expect_cycles("older AND records leave a cycle after the reference run's", seen_at(record_at, older) - reference_older, 1);
        expect_cycles("younger AND records leave a cycle after the reference run's", seen_at(record_at, younger) - reference_younger, 1);
        expect_xout("read of a1 after its write", 5, exchange_a1 ^ delta, 8'(1 << OTHER));
      end
    end
    end_case();
  endtask

  // Load the AND vectors written by the model
  task automatic load_vectors();
    string path;
    int    file;
    int    count;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/gce_slice_order.vec";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("gce_slice_order_tb: cannot open %s", path);
      $fatal(1);
    end
    count = $fscanf(file, "%h %h", delta, tweak_base);
    if (count != 2) begin
      $display("gce_slice_order_tb: bad vector header in %s", path);
      $fatal(1);
    end
    for (int i = 0; i < GATES; i++) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h", and_a[i], and_b[i], and_r[i], and_gate[i],
                      and_c[i], and_g0[i], and_g1[i], and_g2[i], and_z[i]);
      if (count != 9) begin
        $display("gce_slice_order_tb: bad vector line %0d in %s", i + 2, path);
        $fatal(1);
      end
    end
    $fclose(file);
    $display("gce_slice_order_tb: %0d AND vectors from %s, %0d engines", GATES, path, ENGINES);
  endtask

  initial begin
    if (!$value$plusargs("skew=%s", skew)) begin
      skew = "";
    end
    load_vectors();
    if (skew != "") begin
      $display("gce_slice_order_tb: expectations of %s made wrong on purpose", skew);
    end

    held_bank_starvation();
    unlanded_claim();
    second_read_block();
    younger_behind_chosen();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
