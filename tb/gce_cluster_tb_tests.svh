// Cluster bench runs

  // Reference functions against the model's vectors
  task automatic check_vectors();
    logic [127:0] words [0:1023];
    int cases;
    int failed;
    logic [64:0] hash;
    garbled_t g;

    for (int i = 0; i < 1024; i++) begin
      words[i] = '1;
    end
    $readmemh("tests/cases/hash_engine.vec", words);
    cases = 0;
    failed = 0;
    while (cases < 256 && words[4 * cases + 1][127:64] == '0) begin
      hash = hash_call(words[4 * cases], words[4 * cases + 1][63:0]);
      if (hash !== {words[4 * cases + 3][0], words[4 * cases + 2][63:0]}) begin
        error($sformatf("hash of %h tweak %h is %h, the model gives %h %h", words[4 * cases],
                        words[4 * cases + 1][63:0], hash, words[4 * cases + 3][0], words[4 * cases + 2][63:0]));
        failed++;
      end
      cases++;
    end
    $display("vectors: %0d hash cases, %0d differ", cases, failed);
    if (cases < 10) begin
      error("tests/cases/hash_engine.vec has too few cases");
    end

    for (int i = 0; i < 1024; i++) begin
      words[i] = '1;
    end
    $readmemh("tests/cases/garble_and.vec", words);
    cases = 0;
    failed = 0;
    while (cases < 90 && words[11 * cases + 3] <= 1) begin
      g = garble_and(words[11 * cases], words[11 * cases + 1], words[11 * cases + 2], words[11 * cases + 3][0],
                     words[11 * cases + 4][31:0], words[11 * cases + 5][63:0]);
      if (g.c0 !== words[11 * cases + 6] || g.g0 !== words[11 * cases + 7][63:0] || g.g1 !== words[11 * cases + 8][63:0]
          || g.g2 !== words[11 * cases + 9][63:0] || g.z !== words[11 * cases + 10][4:0]) begin
        error($sformatf("AND case %0d: garbler gives %h %h %h %h %h, the model %h %h %h %h %h", cases, g.c0, g.g0,
                        g.g1, g.g2, g.z, words[11 * cases + 6], words[11 * cases + 7][63:0],
                        words[11 * cases + 8][63:0], words[11 * cases + 9][63:0], words[11 * cases + 10][4:0]));
        failed++;
      end
      cases++;
    end
    $display("vectors: %0d AND cases, %0d differ", cases, failed);
    if (cases < 12) begin
      error("tests/cases/garble_and.vec has too few cases");
    end
  endtask

  // Reset, then wait for the cluster to load its configuration
  task automatic start(int core_cycles = 20, int fab_cycles = 10);
    int cycles;
    power_up(core_cycles, fab_cycles);
    wait_desc_ready(400, cycles);
    $display("reset done, desc_ready after %0d cycles", cycles);
  endtask

  task automatic random_config();
    configure(rnd128(RNG_TEST), {rnd(RNG_TEST), rnd(RNG_TEST)});
  endtask

  // Make the generator's view match the scoreboard once the queue is empty
  task automatic gen_sync();
    for (int s = 0; s < SLICES; s++) begin
      for (int a = 0; a < ADDRESSES; a++) begin
        gen_state[s][a] = model_state[s][a];
      end
    end
  endtask

  task automatic wait_admitted(longint count, int limit = 20000);
    int cycles;
    cycles = 0;
    while (admitted_total < count && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
  endtask

  // Random streams with back-pressure on every port

  task automatic test_random();
    int cycles;
    check_vectors();
    model_random = 2;
    start();
    random_config();
    gen_reset(24);
    gen_reserved_pct = 20;
    desc_valid_pct = 70;
    label_valid_pct = 50;
    rand_valid_pct = 40;
    rec_ready_pct = 50;
    color_ready_pct = 40;
    random_stream(300, "random words, back-pressure");

    // Constant words so that AND outputs feed later gates; a core reset drops the random bits held inside
    core_reset_fall_now();
    model_random = 1;
    repeat (20) @(posedge core_clk);
    core_reset_rise_now();
    wait_desc_ready(400, cycles);
    gen_reset(24);
    desc_valid_pct = 90;
    rec_ready_pct = 30;
    color_ready_pct = 70;
    rand_valid_pct = 80;
    random_stream(300, "constant words, deep chains");
    expect_idle("after random streams");
  endtask

  // Exchange contention and multicast

  task automatic test_exchange();
    int wires [SLICES];
    descriptor_t d;

    model_random = 0;
    start();
    random_config();
    gen_reset(32);
    gen_and_pct = 10;
    gen_xor_pct = 40;
    gen_not_pct = 25;
    gen_output_pct = 12;
    gen_input_pct = 13;
    gen_full_mask_pct = 70;
    random_stream(250, "full masks");

    // Every slice writes a full mask in the same cycles
    for (int s = 0; s < SLICES; s++) begin
      wires[s] = 16 * s + 3;
      gen_input(wires[s], 8'hFF);
    end
    for (int round = 0; round < 12; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        d = make_gate((round % 2 == 0) ? OP_NOT : OP_XOR, s, wires[s], wires[(s + 1) % SLICES],
                      256 * (round % 4) + 8 * s + 129, 8'hFF, next_gate());
        send(d);
        gen_note(d, 1'b1);
      end
      for (int s = 0; s < SLICES; s++) begin
        wires[s] = 256 * (round % 4) + 8 * s + 129;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < SLICES; r++) begin
        send(make_gate(OP_AND, r, wires[s], wires[(s + 3) % SLICES], 1000, 8'h00, next_gate()));
      end
    end
    rec_ready_pct = 20;
    drain();
    $display("multicast bursts checked");

    // Slow record port while the exchange is busy
    gen_sync();
    rec_ready_pct = 100;
    color_ready_pct = 10;
    random_stream(200, "full masks, slow colors");
    expect_idle("after exchange traffic");

    exchange_backlog();
    expect_idle("after the exchange backlog");
  endtask

  // A slice sends labels while seven sources meet at one destination, so that its exchange output waits
  task automatic exchange_backlog();
    int sources [SLICES];
    int written [SLICES][$];
    int meet;
    int common;
    int address;
    int destination;

    // Sources in every slice
    rec_ready_pct = 100;
    color_ready_pct = 100;
    for (int s = 0; s < SLICES; s++) begin
      sources[s] = 48 + s;
      gen_input(sources[s], 8'hFF);
    end
    for (int k = 0; k < 6; k++) begin
      gen_input(568 + k, 8'hFF);
    end
    drain();

    address = 256;
    for (int talker = 0; talker < SLICES; talker++) begin
      meet = (talker + SLICES - 1) % SLICES;
      common = 128 + talker;

      // A first label moves the meeting slice's round-robin pointer past the talker, which then goes last
      send(make_gate(OP_NOT, talker, sources[talker], 0, address, 8'd1 << meet, next_gate()));
      written[meet].push_back(address);
      address++;
      drain();

      // Common label from an AND gate, which every gate below waits for
      send(make_gate(OP_AND, meet, sources[meet], sources[talker], common, 8'hFF & ~(8'd1 << meet), next_gate()));

      // One label from each of six slices to the meeting slice
      for (int k = 1; k < SLICES - 1; k++) begin
        send(make_gate(OP_NOT, (talker + k) % SLICES, common, 0, address, 8'd1 << meet, next_gate()));
        written[meet].push_back(address);
        address++;
      end

      // Six labels from the talker, the first to the meeting slice
      for (int k = 0; k < 6; k++) begin
        destination = (k == 0) ? meet : (talker + k) % SLICES;
        send(make_gate(OP_XOR, talker, common, 568 + k, address, 8'd1 << destination, next_gate()));
        written[destination].push_back(address);
        address++;
      end
      drain();
    end

    // Fold each slice's labels into one AND record
    for (int s = 0; s < SLICES; s++) begin
      send(make_gate(OP_NOT, s, sources[s], 0, 1000 + s, 8'd1 << s, next_gate()));
      foreach (written[s][i]) begin
        send(make_gate(OP_XOR, s, 1000 + s, written[s][i], 1000 + s, 8'd1 << s, next_gate()));
      end
      send(make_gate(OP_AND, s, 1000 + s, sources[s], 1010, 8'h00, next_gate()));
    end
    drain();
    $display("exchange backlog: %0d labels sent while seven sources met at one slice, folded and checked",
             address - 256);
  endtask

  // Gate lists from the model, played with their gaps

  task automatic play_case(string path);
    logic [127:0] words [0:8191];
    int descriptors;
    int labels;
    int records;
    int colors;
    int base;
    int label_index;
    logic [127:0] offset;
    logic [63:0] tweak;
    descriptor_t d;
    logic [255:0] beats;
    logic [31:0] gate;

    for (int i = 0; i < 8192; i++) begin
      words[i] = '1;
    end
    $readmemh(path, words);
    descriptors = int'(words[0][127:96]);
    labels = int'(words[0][95:64]);
    records = int'(words[0][63:32]);
    colors = int'(words[0][31:0]);
    offset = words[1];
    tweak = words[2][63:0];
    if (words[0] === '1 || descriptors == 0 || 3 + descriptors + labels + 2 * records + colors > 8192) begin
      error($sformatf("%s is missing or malformed", path));
      return;
    end
    $display("%s: %0d descriptors, %0d labels, %0d records, %0d color beats", path, descriptors, labels, records,
             colors);
    configure(offset, tweak);
    if (int'(words[2][95:64]) != model_random) begin
      error($sformatf("%s needs random bits %0d, the run drives %0d", path, words[2][95:64], model_random));
    end

    // Queue every descriptor, with its label and its idle gap
    record_received.delete();
    color_received.delete();
    base = 3;
    label_index = 0;
    for (int i = 0; i < descriptors; i++) begin
      d = decode(words[base + i]);
      if (d.opcode == OP_INPUT) begin
        send(d, words[base + descriptors + label_index], int'(words[base + i][127:96]));
        label_index++;
      end else begin
        send(d, '0, int'(words[base + i][127:96]));
      end
    end
    drain();

    // The model's results must match what left the cluster
    base = 3 + descriptors + labels;
    for (int i = 0; i < records; i++) begin
      beats = {words[base + 2 * i + 1], words[base + 2 * i]};
      gate = beats[255:224];
      if (!record_received.exists(gate)) begin
        error($sformatf("%s: no record of gate %h", path, gate));
      end else if (record_received[gate] !== beats) begin
        error($sformatf("%s: record of gate %h is %h, the model gives %h", path, gate, record_received[gate], beats));
      end
    end
    if (record_received.num() != records) begin
      error($sformatf("%s: %0d records left, the model gives %0d", path, record_received.num(), records));
    end
    base += 2 * records;
    for (int i = 0; i < colors; i++) begin
      gate = words[base + i][32:1];
      if (!color_received.exists(gate)) begin
        error($sformatf("%s: no color beat of gate %h", path, gate));
      end else if (color_received[gate] !== words[base + i][32:0]) begin
        error($sformatf("%s: color beat %h, the model gives %h", path, color_received[gate], words[base + i][32:0]));
      end
    end
    if (color_received.num() != colors) begin
      error($sformatf("%s: %0d color beats left, the model gives %0d", path, color_received.num(), colors));
    end
    $display("%s: %0d records and %0d color beats match the model", path, records, colors);
  endtask

  // Address reuse across slices and inside one

  task automatic test_reuse();
    model_random = 0;
    start();
    rec_ready_pct = 70;
    play_case("tests/cases/reuse.memh");
    expect_idle("after the reuse cases");
  endtask

  // Both inputs in one bank, and A equal to B

  task automatic test_same_bank();
    model_random = 1;
    start();
    random_config();
    gen_reset(28);
    gen_and_pct = 35;
    gen_xor_pct = 30;
    gen_not_pct = 5;
    gen_output_pct = 10;
    gen_input_pct = 12;
    gen_same_bank_pct = 28;
    gen_same_address_pct = 8;
    desc_valid_pct = 90;
    random_stream(400, "same-bank inputs");
    expect_idle("after same-bank gates");
    bank_flood();
    expect_idle("after the bank flood");
  endtask

  // Reads of a bank that INPUT labels flood every cycle

  // On some slices the flood leaves one landing cycle in nine free, so the release is tried at nine phases of it
  localparam int FLOOD_LENGTH = 200;
  localparam int FLOOD_SETTLE = 40;
  localparam int FLOOD_PHASES = 9;

  // Labels that the flood tests read, at entries 3 and 5 of each bank in every slice
  function automatic int flood_label(int bank, bit second);
    return 256 * bank + (second ? 5 : 3);
  endfunction

  // Gates of one slice that wait for their color path while older gates fill it, then read a bank that INPUT labels
  // flood when length is not 0. Other slices fill the shared part of the path first when crowd is set. Returns the
  // cycles from the release of color_ready to the last one's color beat.
  task automatic held_probes(int here, int bank, descriptor_t probes [$], bit crowd, int length, int phase,
                             output int cycles);
    descriptor_t last;
    int last_index;
    longint released;
    longint limit;

    // Hold the color port, and fill the shared color path, then the slice's own
    color_ready_pct = 0;
    repeat (2) @(posedge core_clk);
    for (int s = 0; s < SLICES; s++) begin
      if (crowd && s != here) begin
        for (int k = 0; k < 3; k++) begin
          send(make_gate(OP_OUTPUT, s, flood_label((bank + 2) % 4, 1'b1), 0, 0, 0, next_gate()));
        end
      end
    end
    for (int k = probes.size(); k < 8; k++) begin
      send(make_gate(OP_OUTPUT, here, flood_label((bank + 2) % 4, 1'b1), 0, 0, 0, next_gate()));
    end
    foreach (probes[i]) begin
      send(probes[i]);
    end
    last = probes[$];
    last_index = desc_accept_cycle.size() + desc_queue.size() - 1;
    for (int i = 0; i < length; i++) begin
      send(make_gate(OP_INPUT, 0, 0, 0, 256 * bank + 16 + i % 240, 8'd1 << here, next_gate()), rnd128(RNG_TEST));
    end

    // Release the color port once the flood has settled
    while (desc_accept_cycle.size() <= last_index) begin
      @(posedge core_clk);
    end
    repeat (FLOOD_SETTLE + phase) @(posedge core_clk);
    released = core_cycle;
    color_ready_pct = 100;
    limit = released + 2000;
    while (!color_cycle_of.exists(last.gate) && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (!color_cycle_of.exists(last.gate)) begin
      error($sformatf("bank flood: no color beat of %s", describe(last)));
      cycles = 0;
      return;
    end
    cycles = int'(color_cycle_of[last.gate] - released);
    if (length > 0 && desc_queue.size() == 0) begin
      error("bank flood: the INPUT labels ran out before the color beat, so the flood did not last");
    end
    drain();
  endtask

  // The rule behind the bound: once the gate that a slice has chosen to issue loses a bank to a landing, landings into
  // its banks wait a cycle, and with no older gate ready it issues in that cycle. The probe becomes ready when its
  // color path frees, after the older gates of its slice have taken the path, and in the same cycle with or without
  // the flood, so under the flood its color beat may come one cycle later at most.
  task automatic bank_flood();
    int here;
    int bank;
    int alone;
    int flooded;
    int worst;
    descriptor_t probes [$];

    desc_valid_pct = 100;
    label_valid_pct = 100;
    rec_ready_pct = 100;
    for (int b = 0; b < 4; b++) begin
      gen_input(flood_label(b, 1'b0), 8'hFF);
      gen_input(flood_label(b, 1'b1), 8'hFF);
    end
    drain();

    // An OUTPUT alone, then under the flood at each phase of its landings
    here = rnd_range(RNG_TEST, 0, SLICES - 1);
    bank = rnd_range(RNG_TEST, 0, 3);
    probes.push_back(make_gate(OP_OUTPUT, here, flood_label(bank, 1'b0), 0, 0, 0, next_gate()));
    held_probes(here, bank, probes, 1'b0, 0, 0, alone);
    worst = 0;
    for (int phase = 0; phase < FLOOD_PHASES; phase++) begin
      probes[0].gate = next_gate();
      held_probes(here, bank, probes, 1'b0, FLOOD_LENGTH, phase, flooded);
      $display("bank flood: released %0d cycles later, color beat after %0d cycles", phase, flooded);
      worst = (flooded - alone > worst) ? flooded - alone : worst;
    end
    $display("bank flood of slice %0d bank %0d: color beat %0d cycles after the release alone, up to %0d more flooded",
             here, bank, alone, worst);
    if (worst > 1) begin
      error($sformatf("bank flood: an OUTPUT of slice %0d bank %0d is %0d cycles late under the flood, %s", here, bank,
                      worst, "and the bound is 1, the one landing it may lose"));
    end

    // In every slice, XOR gates that lose the flooded bank while their other input lies in each other bank; the bank
    // counts show any read made for a gate that did not issue
    for (here = 0; here < SLICES; here++) begin
      for (int phase = 0; phase < 3; phase++) begin
        bank = (here + phase) % 4;
        probes.delete();
        for (int k = 1; k < 4; k++) begin
          probes.push_back(make_gate(OP_XOR, here, flood_label(bank, 1'b0), flood_label((bank + k) % 4, 1'b1), 0, 0,
                                     next_gate()));
        end
        probes.push_back(make_gate(OP_OUTPUT, here, flood_label(bank, 1'b1), 0, 0, 0, next_gate()));
        held_probes(here, bank, probes, 1'b1, FLOOD_LENGTH / 2, phase, flooded);
      end
      $display("bank flood: XOR gates of slice %0d lost flooded banks with their other input in each other bank", here);
    end
  endtask

  // Local writes and exchange writes into one bank, and AND outputs all in bank 0

  task automatic test_write_buffer();
    int sources [SLICES];
    int written [$];
    int target;
    int bank;
    int address;
    descriptor_t d;
    longint first_record [SLICES];
    longint last_record [SLICES];
    int count [SLICES];
    int ands;
    int span;

    model_random = 0;
    start();
    random_config();
    gen_reset(16);

    // Sources in bank 3 of every slice
    for (int s = 0; s < SLICES; s++) begin
      sources[s] = 768 + 5 * s;
      gen_input(sources[s], 8'hFF);
    end

    for (int round = 0; round < 16; round++) begin
      target = round % SLICES;
      bank = round % 3;
      written.delete();

      // Two local XORs back to back while other slices send to the same bank
      for (int k = 0; k < 4; k++) begin
        address = 256 * bank + 16 * k + round;
        d = make_gate(OP_NOT, (target + 1 + k) % SLICES, sources[(target + 1 + k) % SLICES], 0, address,
                      (8'd1 << target) | 8'(rnd(RNG_TEST)), next_gate());
        send(d);
        written.push_back(address);
        address = 256 * bank + 16 * k + round + 64;
        send(make_gate(OP_XOR, target, sources[k], sources[k + 4], address, 8'd1 << target, next_gate()));
        written.push_back(address);
        address = 256 * bank + 16 * k + round + 128;
        send(make_gate(OP_XOR, target, sources[k + 1], sources[k + 3], address, 8'd1 << target, next_gate()));
        written.push_back(address);
      end

      // Read every label back through AND gates, which see all 128 bits
      for (int i = 0; i < written.size(); i += 2) begin
        send(make_gate(OP_AND, target, written[i], written[i + 1], 900 + i, 8'h00, next_gate()));
      end
    end
    drain();
    $display("write buffer rounds checked");

    // AND gates with ready inputs and outputs in bank 0
    record_cycles.delete();
    record_slices.delete();
    ands = 12;
    for (int k = 0; k < ands; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        send(make_gate(OP_AND, s, sources[s], sources[(s + k + 1) % SLICES], 8 * k + s, 8'd1 << s, next_gate()));
      end
    end
    drain();
    for (int s = 0; s < SLICES; s++) begin
      count[s] = 0;
    end
    foreach (record_cycles[i]) begin
      if (count[record_slices[i]] == 0) begin
        first_record[record_slices[i]] = record_cycles[i];
      end
      last_record[record_slices[i]] = record_cycles[i];
      count[record_slices[i]]++;
    end
    for (int s = 0; s < SLICES; s++) begin
      span = int'(last_record[s] - first_record[s]);
      $display("slice %0d: %0d AND gates with bank-0 outputs, %0d cycles from first to last record", s, count[s],
               span);
      if (count[s] != ands || span > 72 * (ands - 1) + 4) begin
        error($sformatf("slice %0d finishes %0d AND gates in %0d cycles, more than one every 72", s, count[s], span));
      end
    end
    expect_idle("after bank-0 AND gates");

    record_port_shares(sources);
    parking_limit(sources);
    unwritten_inputs(sources, 1'b0);
    unwritten_inputs(sources, 1'b1);
    expect_idle("after never-written inputs");

    linked_inputs(sources, 1'b0);
    linked_inputs(sources, 1'b1);
    expect_idle("after inputs linked to slow writes");
  endtask

  // Gates in every window slot wait for a slow write of one input while another write lands in their slice, and
  // must read the new label once it lands
  task automatic linked_inputs(int sources [SLICES], bit input_b);
    int pending;

    // Sources again, since the last core reset made every label unreadable
    for (int s = 0; s < SLICES; s++) begin
      gen_input(sources[s], 8'hFF);
    end
    drain();

    for (int s = 0; s < SLICES; s++) begin
      pending = 600 + s;

      // Slow write from an AND gate in the next slice
      send(make_gate(OP_AND, (s + 1) % SLICES, sources[s], sources[(s + 1) % SLICES], pending, 8'd1 << s,
                     next_gate()));

      // One reader in every slot
      for (int slot = 0; slot < 8; slot++) begin
        if (input_b) begin
          send(make_gate(OP_AND, s, sources[slot], pending, 1010, 8'h00, next_gate()));
        end else begin
          send(make_gate(OP_AND, s, pending, sources[slot], 1010, 8'h00, next_gate()));
        end
      end

      // Another write lands first
      gen_input(620 + s, 8'd1 << s);
      drain();
    end
    $display("linked input %s: %0d readers of slow writes checked", input_b ? "B" : "A", 8 * SLICES);
  endtask

  // Every slice gets an equal share of a slow record port
  task automatic record_port_shares(int sources [SLICES]);
    int ands;
    int window;
    int count [SLICES];

    ands = 12;
    window = 48;
    record_slices.delete();
    rec_ready_pct = 15;
    for (int k = 0; k < ands; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        send(make_gate(OP_AND, s, sources[s], sources[(s + k + 1) % SLICES], 900 + s, 8'h00, next_gate()));
      end
    end
    drain();
    rec_ready_pct = 100;

    for (int s = 0; s < SLICES; s++) begin
      count[s] = 0;
    end
    for (int i = 0; i < window && i < record_slices.size(); i++) begin
      count[record_slices[i]]++;
    end
    for (int s = 0; s < SLICES; s++) begin
      $display("record port under contention: slice %0d has %0d of the first %0d records", s, count[s], window);
      if (count[s] < window / SLICES - 2 || count[s] > window / SLICES + 2) begin
        error($sformatf("slice %0d has %0d of the first %0d records under contention, expected %0d to %0d", s,
                        count[s], window, window / SLICES - 2, window / SLICES + 2));
      end
    end
  endtask

  // A gate whose input was never written waits and produces nothing, whatever lands in its slice meanwhile
  localparam int UNWRITTEN_OUTPUT = 960;

  task automatic unwritten_inputs(int sources [SLICES], bit input_b);
    longint records_before;
    longint colors_before;
    int address;
    int cycles;

    for (int s = 0; s < SLICES; s++) begin
      gen_input(sources[s], 8'hFF);
    end
    drain();
    records_before = records_received;
    colors_before = colors_received;

    // Fill every window slot, so that each slot takes a waiting gate
    for (int slot = 0; slot < 8; slot++) begin
      for (int s = 0; s < SLICES; s++) begin
        address = 512 + 32 * s + slot;
        if (input_b) begin
          send(make_gate(OP_AND, s, sources[slot], address, 940, 8'h00, next_gate()));
        end else if (slot % 2 == 0) begin
          send(make_gate(OP_OUTPUT, s, address, 0, 0, 0, next_gate()));
        end else begin
          send(make_gate(OP_AND, s, address, sources[slot], 941, 8'h00, next_gate()));
        end
      end
    end

    // Writes of other addresses land in every slice and cycle through its pending-write entries
    for (int k = 0; k < 12; k++) begin
      gen_input(944 + k, 8'hFF);
    end
    drain();
    repeat (300) @(posedge core_clk);
    if (records_received != records_before || colors_received != colors_before) begin
      error($sformatf("gates with a never-written input %s gave %0d record beats and %0d color beats",
                      input_b ? "B" : "A", records_received - records_before, colors_received - colors_before));
    end
    $display("unwritten input %s: no output from %0d waiting gates", input_b ? "B" : "A", 8 * SLICES);

    // Only a core reset frees the full windows
    core_reset_fall_now();
    repeat (20) @(posedge core_clk);
    core_reset_rise_now();
    wait_desc_ready(400, cycles);
  endtask

  // Writes held behind reads that never issue fill eight parking entries a slice and all 64 tags
  task automatic parking_limit(int sources [SLICES]);
    descriptor_t after_limit;
    int cycles;

    // Send a read that never issues to every slice, then eight writes of its address behind it
    for (int s = 0; s < SLICES; s++) begin
      if (model_state[s][UNWRITTEN_OUTPUT + s] != NEVER) begin
        error($sformatf("address %0d of slice %0d is written before the parking limit", UNWRITTEN_OUTPUT + s, s));
      end
      send(make_gate(OP_OUTPUT, s, UNWRITTEN_OUTPUT + s, 0, 0, 0, next_gate()));
    end
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        send(make_gate(OP_INPUT, 0, 0, 0, UNWRITTEN_OUTPUT + s, 8'd1 << s, next_gate()), rnd128(RNG_TEST));
      end
    end

    // Gates with a zero mask take no tag and no parking entry, so they pass the full pool
    for (int i = 0; i < 80; i++) begin
      send(make_gate(3'(i % 3 == 0 ? OP_AND : (i % 3 == 1 ? OP_XOR : OP_NOT)), i % SLICES, sources[i % SLICES],
                     sources[(i + 3) % SLICES], 950, 8'h00, next_gate()));
    end
    for (int s = 0; s < SLICES; s++) begin
      send(make_gate(OP_OUTPUT, s, sources[2], 0, 0, 0, next_gate()));
    end
    drain(4000);
    if (desc_queue.size() == 0) begin
      $display("parking limit: 64 held writes and 80 zero-mask gates admitted");
    end

    // One more write stops admission, and the gate behind it never runs
    send(make_gate(OP_INPUT, 0, 0, 0, UNWRITTEN_OUTPUT, 8'h01, next_gate()), rnd128(RNG_TEST));
    after_limit = make_gate(OP_OUTPUT, 1, sources[2], 0, 0, 0, next_gate());
    send(after_limit);
    repeat (300) @(posedge core_clk);
    if (color_received.exists(after_limit.gate)) begin
      error("a gate behind a 65th held write was admitted");
    end

    // Only a core reset frees the held entries
    core_reset_fall_now();
    repeat (20) @(posedge core_clk);
    core_reset_rise_now();
    wait_desc_ready(400, cycles);
  endtask

  // Core reset alone in mid-traffic

  task automatic status_during_core_reset(longint end_cycle);
    logic [31:0] status;
    bit seen;
    seen = 1'b0;
    repeat (3) @(posedge fab_clk);
    while (core_cycle < end_cycle) begin
      read_status(status);
      seen |= status[2];
    end
    if (!seen) begin
      error("STATUS.core_reset never read 1 during the core reset");
    end
  endtask

  task automatic core_reset_pulse(int length);
    int cycles;
    longint admitted_before;
    longint ready_cycle;
    logic [31:0] status;
    longint rise;

    core_reset_fall_now();
    rise = core_cycle + length;
    fork
      status_during_core_reset(rise);
      begin
        repeat (length) @(posedge core_clk);
      end
    join
    core_reset_rise_now();

    // A descriptor waits from the reset on; it moves in the first cycle ready is high
    model_reset_labels();
    gen_reset(24);
    gen_input(gen_pool[0], 8'hFF);
    admitted_before = admitted_total;
    wait_desc_ready(400, cycles);
    ready_cycle = core_cycle;
    @(posedge core_clk);
    if (admitted_total != admitted_before + 1 || desc_accept_cycle[$] != ready_cycle) begin
      error("the waiting INPUT descriptor did not move in the first cycle of desc_ready");
    end
    $display("core reset of %0d cycles: desc_ready %0d cycles after the pin rose", length, cycles);
    repeat (8) @(posedge fab_clk);
    read_status(status);
    if (status[2] !== 1'b0) begin
      error($sformatf("STATUS.core_reset still set after the reload: %h", status));
    end
  endtask

  task automatic test_core_reset();
    model_random = 0;
    start(16, 8);
    random_config();
    gen_reset(24);
    desc_valid_pct = 90;
    rec_ready_pct = 60;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 200; i++) begin
        gen_random_gate();
      end
      wait_admitted(admitted_total + 60 + 30 * round);
      $display("core reset %0d in mid-traffic, %0d records outstanding", round, outstanding());
      core_reset_pulse(16);

      // Labels are gone, so the stream starts from new INPUTs with the reloaded offset
      random_stream(120, "after the core reset");
    end
    expect_idle("after core resets");
  endtask

  // Fabric reset alone in each cycle of a configuration transfer

  // An AND gate whose record shows the offset and tweak base in use
  task automatic garble_probe();
    int a;
    int b;
    a = 500 + rnd_range(RNG_TEST, 0, 7);
    b = 600 + rnd_range(RNG_TEST, 0, 7);
    gen_input(a, 8'hFF);
    gen_input(b, 8'hFF);
    send(make_gate(OP_AND, rnd_range(RNG_TEST, 0, 7), a, b, 700, 8'h00, next_gate()));
    send(make_gate(OP_NOT, rnd_range(RNG_TEST, 0, 7), a, 0, 701, 8'hFF, next_gate()));
    send(make_gate(OP_AND, rnd_range(RNG_TEST, 0, 7), 701, b, 702, 8'h00, next_gate()));
    drain();
  endtask

  task automatic test_fab_reset();
    logic [31:0] status;
    logic [31:0] data;
    logic failed;
    int transfer;
    longint written;
    logic [31:0] value;
    logic [7:0] ignored;
    logic [7:0] registers_reset_to_zero [4];

    model_random = 0;
    start(16, 8);
    gen_reset(8);

    // Length of one transfer, in fabric cycles from the write to cfg_pending reading 0
    random_config();
    written = fab_cycle;
    ahb_write(REG_OFFSET_0 + 8'd8, rnd(RNG_TEST));
    do begin
      read_status(status);
    end while (status[1] === 1'b1 && fab_cycle < written + 200);
    transfer = int'(fab_cycle - written);
    $display("configuration transfer takes at most %0d fabric cycles", transfer);
    registers_reset_to_zero = '{REG_OFFSET_0 + 8'd8, REG_OFFSET_0 + 8'd12, REG_TWEAK_0 + 8'd4, REG_CONTROL};

    for (int start_cycle = 0; start_cycle <= transfer + 2; start_cycle++) begin
      random_config();
      garble_probe();

      // Write, then pull the fabric reset a number of cycles into the transfer
      value = rnd(RNG_TEST);
      ahb_write(REG_OFFSET_0 + 8'd4 * 8'(start_cycle % 4), value);
      repeat (start_cycle) @(posedge fab_clk);
      fab_reset_fall_now();

      // Present a write and then a read in its data phase while the reset is active, which ignores both
      repeat (3) @(posedge fab_clk);
      ignored = registers_reset_to_zero[start_cycle % 4];
      @(negedge fab_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = HTRANS_NONSEQ;
      ahb_hsize = 3'd2;
      ahb_hwrite = 1'b1;
      ahb_haddr = ignored;
      @(posedge fab_clk);
      @(negedge fab_clk);
      ahb_hwrite = 1'b0;
      ahb_haddr = REG_OFFSET_0;
      ahb_hwdata = rnd(RNG_TEST) | 32'h1;
      @(posedge fab_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        error($sformatf("write during the fabric reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      @(negedge fab_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      @(posedge fab_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0) begin
        error($sformatf("read during the fabric reset: hreadyout %b hresp %b hrdata %h, expected 1 0 0",
                        ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
      repeat (2) @(posedge fab_clk);
      fab_reset_rise_now();

      // An access in the first cycle after each reset ends
      ahb_transfer(start_cycle % 2 == 1, (start_cycle % 2 == 1) ? REG_TWEAK_0 : REG_OFFSET_0 + 8'd4, 3'd2,
                   HTRANS_NONSEQ, 32'h0000_5A5A + 32'(start_cycle), data, failed);
      if (ahb_address_cycle - fab_reset_rise != 3) begin
        error($sformatf("first transfer after the fabric reset is in fabric cycle %0d after the pin rose, not 3",
                        ahb_address_cycle - fab_reset_rise));
      end
      if (failed) begin
        error("first transfer after the fabric reset did not complete with OKAY");
      end
      if (start_cycle % 2 == 0 && data !== 32'h0) begin
        error($sformatf("OFFSET_1 reads %h right after the fabric reset", data));
      end

      // Reset values, then the garbler must use them
      ahb_expect(REG_OFFSET_0, 32'h1, "after the fabric reset");
      ahb_expect(REG_OFFSET_0 + 8'd8, 32'h0, "after the fabric reset");
      ahb_expect(REG_OFFSET_0 + 8'd12, 32'h0, "after the fabric reset");
      ahb_expect(REG_TWEAK_0, (start_cycle % 2 == 1) ? 32'h0000_5A5A + 32'(start_cycle) : 32'h0,
                 "after the fabric reset");
      ahb_expect(REG_TWEAK_0 + 8'd4, 32'h0, "after the fabric reset");
      ahb_expect(REG_CONTROL, 32'h0, "after the fabric reset");
      wait_config();
      model_offset = 128'd1;
      model_tweak = (start_cycle % 2 == 1) ? 64'h0000_5A5A + 64'(start_cycle) : 64'h0;
      garble_probe();
      $display("fabric reset %0d fabric cycles into a transfer: reset values in use", start_cycle);
    end
    expect_idle("after fabric resets");
  endtask

  // Both resets together

  task automatic test_both_resets();
    int cycles;
    model_random = 1;
    start(16, 8);
    random_config();
    gen_reset(24);
    rec_ready_pct = 50;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 200; i++) begin
        gen_random_gate();
      end
      wait_admitted(admitted_total + 80);
      $display("both resets in mid-traffic, %0d records outstanding", outstanding());
      fork
        begin
          core_reset_fall_now();
          repeat (16) @(posedge core_clk);
          core_reset_rise_now();
        end
        begin
          fab_reset_fall_now();
          repeat (8) @(posedge fab_clk);
          fab_reset_rise_now();

          // An access in the first cycle after each reset ends
          ahb_expect(REG_OFFSET_0, 32'h1, "first access after both resets");
          if (ahb_address_cycle - fab_reset_rise != 3) begin
            error($sformatf("first access after both resets is in fabric cycle %0d after the pin rose, not 3",
                            ahb_address_cycle - fab_reset_rise));
          end
        end
      join
      model_offset = 128'd1;
      model_tweak = '0;
      model_reset_labels();
      gen_reset(24);
      gen_input(gen_pool[0], 8'hFF);
      wait_desc_ready(400, cycles);
      $display("desc_ready %0d cycles after both resets", cycles);
      ahb_expect(REG_OFFSET_0, 32'h1, "after both resets");
      ahb_expect(REG_TWEAK_0 + 8'd4, 32'h0, "after both resets");
      wait_config();
      random_stream(150, "after both resets, reset values");
      random_config();
      gen_sync();
      random_stream(80, "after both resets, new values");
    end
    expect_idle("after both resets");
  endtask

  // Registers, status and configuration changes

  task automatic check_illegal(logic write, logic [7:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    logic failed;
    ahb_transfer(write, address, size, HTRANS_NONSEQ, 32'hFFFF_FFFF, data, failed);
    if (!failed) begin
      error($sformatf("%s at %02h size %0d got OKAY, expected ERROR", what, address, size));
    end
  endtask

  task automatic check_all_registers(string what);
    for (int i = 0; i < 6; i++) begin
      ahb_expect(8'(4 * i), shadow_reg[i], what);
    end
    ahb_expect(REG_CONTROL, shadow_reg[7], what);
  endtask

  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] data;
    logic failed;
    logic [127:0] offset;
    logic [63:0] tweak;
    longint admitted_before;
    longint stall_cycle;
    longint hold_cycle;
    int held_slice;
    descriptor_t held [4];
    int stalled_slice;
    int cycles;

    model_random = 0;
    start();

    // Reset values of every register
    shadow_reg[0] = 32'h1;
    for (int i = 1; i < 8; i++) begin
      shadow_reg[i] = 32'h0;
    end
    check_all_registers("reset value");
    read_status(status);
    if (status[3:0] !== 4'b0001 || status[15:8] !== 8'h00) begin
      error($sformatf("STATUS after reset is %h, expected idle alone", status));
    end

    // Read and write every register
    for (int i = 0; i < 6; i++) begin
      data = (i == 0) ? rnd(RNG_TEST) & 32'hFFFF_FFFE : rnd(RNG_TEST);
      ahb_write(8'(4 * i), data);
      shadow_reg[i] = (i == 0) ? data | 32'h1 : data;
    end
    ahb_write(REG_CONTROL, 32'hFFFF_FFFE);
    check_all_registers("written value");
    wait_config();

    // Illegal transfers answer ERROR and change nothing
    check_illegal(1'b1, REG_STATUS, 3'd2, "write to STATUS");
    check_illegal(1'b1, 8'h20, 3'd2, "write to an unlisted address");
    check_illegal(1'b0, 8'h20, 3'd2, "read of an unlisted address");
    check_illegal(1'b0, 8'hFC, 3'd2, "read of an unlisted address");
    check_illegal(1'b1, 8'h02, 3'd2, "unaligned write");
    check_illegal(1'b1, 8'h04, 3'd0, "byte write");
    check_illegal(1'b1, 8'h08, 3'd1, "halfword write");
    check_illegal(1'b0, 8'h0C, 3'd1, "halfword read");
    check_illegal(1'b1, 8'h10, 3'd3, "doubleword write");
    check_illegal(1'b1, REG_CONTROL, 3'd0, "byte write to CONTROL");
    check_all_registers("after ERROR responses");
    read_status(status);
    if (status[1] !== 1'b0) begin
      error("an ERROR response set cfg_pending");
    end

    // SEQ transfers are taken like NONSEQ, BUSY is not
    ahb_transfer(1'b1, REG_TWEAK_0, 3'd2, 2'b11, 32'h1234_5678, data, failed);
    shadow_reg[4] = 32'h1234_5678;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b01;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_TWEAK_0 + 8'd4;
    ahb_hwdata = 32'hDEAD_BEEF;
    repeat (3) @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    check_all_registers("after SEQ and BUSY");

    // cfg_pending rises with a write and clears after the load
    ahb_write(REG_OFFSET_0 + 8'd12, 32'hA5A5_0000);
    shadow_reg[3] = 32'hA5A5_0000;
    read_status(status);
    if (status[1] !== 1'b1) begin
      error("cfg_pending not set by a write to OFFSET_3");
    end
    wait_config();
    offset = {shadow_reg[3], shadow_reg[2], shadow_reg[1], shadow_reg[0]};
    tweak = {shadow_reg[5], shadow_reg[4]};
    model_offset = offset;
    model_tweak = tweak;

    // CONTROL.hold stops admission, and the input buffer takes at most two descriptors meanwhile
    gen_reset(24);
    for (int i = 0; i < 3; i++) begin
      gen_input(gen_pool[i], 8'hFF);
    end
    drain();
    ahb_write(REG_CONTROL, 32'h1);
    hold_cycle = core_cycle;
    repeat (20) @(posedge core_clk);
    admitted_before = admitted_total;

    // Each held gate gives a record or color beat, and the second AND reads the first one's label
    held_slice = rnd_range(RNG_TEST, 0, SLICES - 1);
    held[0] = make_gate(OP_AND, held_slice, gen_pool[0], gen_pool[1], gen_pool[2], 8'd1 << held_slice, next_gate());
    held[1] = make_gate(OP_AND, held_slice, gen_pool[2], gen_pool[1], gen_pool[3], 8'h00, next_gate());
    held[2] = make_gate(OP_OUTPUT, held_slice, gen_pool[2], 0, 0, 0, next_gate());
    held[3] = make_gate(OP_AND, held_slice, gen_pool[0], gen_pool[2], gen_pool[4], 8'h00, next_gate());
    foreach (held[i]) begin
      send(held[i]);
    end
    repeat (300) @(posedge core_clk);
    if (admitted_total - admitted_before > 2) begin
      error($sformatf("%0d descriptors taken while CONTROL.hold is 1, the last %0d cycles after it was written",
                      admitted_total - admitted_before, desc_accept_cycle[$] - hold_cycle));
    end
    ahb_expect(REG_CONTROL, 32'h1, "hold");
    foreach (held[i]) begin
      if (record_received.exists(held[i].gate) || color_received.exists(held[i].gate)) begin
        error($sformatf("output of %s seen while CONTROL.hold is 1", describe(held[i])));
      end
    end
    $display("hold: %0d descriptors taken at the port and held", admitted_total - admitted_before);

    // Release, and the scoreboard sees the held gates admitted in order
    ahb_write(REG_CONTROL, 32'h0);
    drain();
    gen_sync();
    random_stream(120, "after hold");

    // A register change while gates are in flight
    for (int i = 0; i < 150; i++) begin
      gen_random_gate();
    end
    wait_admitted(admitted_total + 50);
    model_config_unsettled = 1'b1;
    foreach (record_expected[gate]) begin
      record_expected[gate].check = 1'b0;
    end
    foreach (color_expected[gate]) begin
      color_expected[gate].check = 1'b0;
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int a = 0; a < ADDRESSES; a++) begin
        if (model_state[s][a] == CLEAN) begin
          model_state[s][a] = UNKNOWN;
        end
      end
    end
    offset = rnd128(RNG_TEST) | 128'd1;
    tweak = {rnd(RNG_TEST), rnd(RNG_TEST)};
    ahb_write(REG_TWEAK_0, tweak[31:0]);
    ahb_write(REG_OFFSET_0 + 8'd4, offset[63:32]);
    ahb_write(REG_OFFSET_0, offset[31:0]);
    ahb_write(REG_OFFSET_0 + 8'd8, offset[95:64]);
    ahb_write(REG_OFFSET_0 + 8'd12, offset[127:96]);
    ahb_write(REG_TWEAK_0 + 8'd4, tweak[63:32]);
    wait_config();
    model_offset = offset;
    model_tweak = tweak;
    model_config_unsettled = 1'b0;
    for (int i = 0; i < 4; i++) begin
      shadow_reg[i] = offset[32 * i +: 32];
    end
    shadow_reg[4] = tweak[31:0];
    shadow_reg[5] = tweak[63:32];
    drain();
    gen_reset(24);
    random_stream(150, "after a change in flight");

    // A reserved opcode sets bad_opcode
    send(make_gate(3'd6, 2, 1, 2, 3, 8'hFF, next_gate()));
    send(make_gate(3'd5, 0, 0, 0, 0, 8'h00, next_gate()));
    drain();
    expect_idle("after reserved opcodes");

    // A gate whose input never arrives stalls its slice
    stalled_slice = rnd_range(RNG_TEST, 0, 7);
    send(make_gate(OP_OUTPUT, stalled_slice, 1023, 0, 0, 0, next_gate()));
    drain();
    stall_cycle = desc_accept_cycle[$];
    while (core_cycle < stall_cycle + 900) begin
      @(posedge core_clk);
    end
    read_status(status);
    if (status[0] !== 1'b0 || status[15:8] !== 8'h00) begin
      error($sformatf("STATUS %h 900 cycles after a stalling gate, expected busy and no stall", status));
    end
    while (core_cycle < stall_cycle + 1100) begin
      @(posedge core_clk);
    end
    read_status(status);
    if (status[0] !== 1'b0 || status[15:8] !== 8'd1 << stalled_slice) begin
      error($sformatf("STATUS %h 1100 cycles after a stalling gate in slice %0d", status, stalled_slice));
    end

    // Other gates of that slice still run, and issuing one clears the stall
    gen_sync();
    gen_input(100, 8'd1 << stalled_slice);
    send(make_gate(OP_NOT, stalled_slice, 100, 0, 101, 8'd1 << stalled_slice, next_gate()));
    send(make_gate(OP_OUTPUT, stalled_slice, 101, 0, 0, 0, next_gate()));
    drain();
    repeat (30) @(posedge core_clk);
    read_status(status);
    if (status[15:8] !== 8'h00 || status[0] !== 1'b0) begin
      error($sformatf("STATUS %h after the stalled slice issued a gate", status));
    end

    // A later write of the address stays parked behind the stalled read
    send(make_gate(OP_INPUT, 0, 0, 0, 1023, 8'd1 << stalled_slice, next_gate()), rnd128(RNG_TEST));
    drain();
    while (core_cycle < stall_cycle + 2300) begin
      @(posedge core_clk);
    end
    read_status(status);
    if (status[15:8] !== 8'd1 << stalled_slice || status[3] !== 1'b1) begin
      error($sformatf("STATUS %h with the gate still stalled", status));
    end

    // Only a core reset clears the stall
    core_reset_fall_now();
    repeat (20) @(posedge core_clk);
    core_reset_rise_now();
    wait_desc_ready(400, cycles);
    repeat (10) @(posedge fab_clk);
    read_status(status);
    if (status[3:0] !== 4'b0001 || status[15:8] !== 8'h00) begin
      error($sformatf("STATUS %h after the core reset, expected idle alone", status));
    end
    check_all_registers("after the core reset");
    gen_reset(24);
    random_stream(60, "after the stall");
    expect_idle("end of register run");
  endtask

  // Exchange latency, measured at the ports

  // Cycles from a descriptor's acceptance to its color beat, with an idle cluster
  task automatic timed_pair(descriptor_t first, descriptor_t second, output int cycles);
    int first_index;
    first_index = desc_accept_cycle.size();
    send(first);
    if (second.opcode == OP_OUTPUT || second.opcode == OP_NOT) begin
      send(second);
    end
    drain();
    cycles = int'(color_cycle_of[(second.opcode == OP_OUTPUT) ? second.gate : first.gate] - desc_accept_cycle[first_index]);
    repeat (30) @(posedge core_clk);
  endtask

  task automatic measure_latency(int writer, int reader, output int latency);
    int source;
    int to_reader;
    int local_writer;
    int output_writer;
    int output_reader;
    descriptor_t d;
    descriptor_t none;

    source = 40 + writer;
    gen_input(source, 8'hFF);
    drain();
    none = make_gate(OP_INPUT, 0, 0, 0, 0, 0, 0);

    // The color path of each slice alone
    d = make_gate(OP_OUTPUT, writer, source, 0, 0, 0, next_gate());
    timed_pair(d, none, output_writer);
    d = make_gate(OP_OUTPUT, reader, source, 0, 0, 0, next_gate());
    timed_pair(d, none, output_reader);

    // A NOT and its reader in the writing slice
    timed_pair(make_gate(OP_NOT, writer, source, 0, 300 + reader, 8'd1 << writer, next_gate()),
               make_gate(OP_OUTPUT, writer, 300 + reader, 0, 0, 0, next_gate()), local_writer);

    // The same NOT read in the other slice through the exchange
    timed_pair(make_gate(OP_NOT, writer, source, 0, 400 + reader, 8'd1 << reader, next_gate()),
               make_gate(OP_OUTPUT, reader, 400 + reader, 0, 0, 0, next_gate()), to_reader);

    latency = (to_reader - output_reader) - (local_writer - output_writer) + 1;
    $display("slice %0d to %0d: color after %0d cycles (reader alone %0d), local pair %0d (writer alone %0d)",
             writer, reader, to_reader, output_reader, local_writer, output_writer);
    $display("FIGURE exchange_latency_%0d_to_%0d %0d", writer, reader, latency);
  endtask

  task automatic test_latency();
    int pairs [4][2];
    int latency;
    model_random = 0;
    start();
    random_config();
    gen_reset(8);
    pairs = '{'{0, 3}, '{4, 7}, '{3, 0}, '{7, 4}};
    for (int i = 0; i < 4; i++) begin
      measure_latency(pairs[i][0], pairs[i][1], latency);
      if (latency > 7) begin
        error($sformatf("exchange from slice %0d to %0d takes %0d cycles, the limit is 7", pairs[i][0], pairs[i][1],
                        latency));
      end
      if (latency < 1) begin
        error($sformatf("exchange from slice %0d to %0d measures %0d cycles, faster than a local write",
                        pairs[i][0], pairs[i][1], latency));
      end
    end
    expect_idle("after latency pairs");

    for (int s = 0; s < SLICES; s++) begin
      operand_latency(s);
    end
    expect_idle("after operand latencies");
  endtask

  // Latency follows the reads a gate makes. NOT and OUTPUT never read wire_b, one address is read once, and two
  // addresses in one bank are read in consecutive cycles.
  task automatic operand_latency(int here);
    int source;
    int neighbor;
    int other;
    int output_far;
    int output_near;
    int not_far;
    int not_near;
    int xor_far;
    int xor_once;
    int xor_near;
    descriptor_t none;

    source = 384 + here;
    neighbor = 392 + here;
    other = 640 + here;
    gen_input(source, 8'd1 << here);
    gen_input(neighbor, 8'd1 << here);
    gen_input(other, 8'd1 << here);
    drain();
    none = make_gate(OP_INPUT, 0, 0, 0, 0, 0, 0);

    // Time each gate alone
    timed_pair(make_gate(OP_OUTPUT, here, source, other, 0, 0, next_gate()), none, output_far);
    timed_pair(make_gate(OP_OUTPUT, here, source, neighbor, 0, 0, next_gate()), none, output_near);
    timed_pair(make_gate(OP_NOT, here, source, other, 768 + here, 8'd1 << here, next_gate()),
               make_gate(OP_OUTPUT, here, 768 + here, 0, 0, 0, next_gate()), not_far);
    timed_pair(make_gate(OP_NOT, here, source, neighbor, 776 + here, 8'd1 << here, next_gate()),
               make_gate(OP_OUTPUT, here, 776 + here, 0, 0, 0, next_gate()), not_near);
    timed_pair(make_gate(OP_XOR, here, source, other, 784 + here, 8'd1 << here, next_gate()),
               make_gate(OP_OUTPUT, here, 784 + here, 0, 0, 0, next_gate()), xor_far);
    timed_pair(make_gate(OP_XOR, here, source, source, 792 + here, 8'd1 << here, next_gate()),
               make_gate(OP_OUTPUT, here, 792 + here, 0, 0, 0, next_gate()), xor_once);
    timed_pair(make_gate(OP_XOR, here, source, neighbor, 800 + here, 8'd1 << here, next_gate()),
               make_gate(OP_OUTPUT, here, 800 + here, 0, 0, 0, next_gate()), xor_near);
    $display("slice %0d: OUTPUT %0d and %0d, NOT pair %0d and %0d, XOR pair %0d, one address %0d, one bank %0d",
             here, output_far, output_near, not_far, not_near, xor_far, xor_once, xor_near);

    if (output_near != output_far || not_near != not_far) begin
      error($sformatf("slice %0d: OUTPUT takes %0d or %0d cycles and NOT %0d or %0d by where wire_b lies", here,
                      output_far, output_near, not_far, not_near));
    end
    if (xor_once != xor_far) begin
      error($sformatf("slice %0d: XOR of one address takes %0d cycles, of two banks %0d", here, xor_once, xor_far));
    end
    if (xor_near != xor_far + 1) begin
      error($sformatf("slice %0d: XOR within one bank takes %0d cycles, expected one more than %0d", here,
                      xor_near, xor_far));
    end
  endtask

  // Power-virus workload

  // Wire of the n-th label of the workload's pool, which turns over every bank
  function automatic int pool_wire(int n);
    return 256 * (n % 4) + (n / 4) % 128;
  endfunction

  // Label from the pool that was written between 24 and 71 labels ago, so that it has landed
  function automatic int pool_pick(int written);
    return pool_wire(written - 24 - rnd_range(RNG_TEST, 0, 47));
  endfunction

  // A slice's next AND gate is queued this many cycles after each of its records, about 50 cycles before its engine
  // needs it. The gate may wait behind XOR gates that lack parking entries, and every cycle earlier holds its own
  // parking entries a cycle longer.
  localparam int WORKLOAD_AND_DELAY = 20;

  task automatic test_workload();
    int periods;
    int warm;
    int width;
    int per_slice;
    int written;
    int xors;
    int ands;
    int seen;
    int due_slice;
    int and_wire;
    int and_queued [SLICES];
    int and_finished [SLICES];
    longint and_due [SLICES];
    logic [7:0] mask;
    longint first_record;
    longint window_start;
    longint window_end;
    longint records_start;
    longint accesses_start;
    longint exchange_start;
    longint admitted_start;
    longint and_in_window;
    longint accesses;
    longint beats;
    longint descriptors;
    real rate;
    real occupancy;
    real exchange_rate;

    model_random = 2;
    start();
    random_config();
    if (!$value$plusargs("periods=%d", periods)) begin
      periods = 60;
    end
    // Keep AND outputs in their own slice by default
    // Every AND destination holds a parking entry for about 100 cycles, which the full-mask XOR gates then lack, so
    // width 1 gives twice the bank accesses and exchange beats of width 4, the widest that still meets 111.
    if (!$value$plusargs("and_mask_width=%d", width)) begin
      width = 1;
    end
    if (width < 1 || width > SLICES) begin
      error($sformatf("AND mask width %0d is not 1 to %0d", width, SLICES));
      return;
    end
    warm = 6;
    per_slice = warm + periods + 4;
    $display("workload: AND masks of %0d slices", width);

    // Fill the pool in every slice
    for (written = 0; written < 72; written++) begin
      gen_input(pool_wire(written), 8'hFF);
    end
    drain();

    // Two AND gates a slice in flight, and full-mask XOR gates in every other port cycle
    xors = 0;
    ands = 0;
    seen = record_slices.size();
    first_record = -1;
    window_start = -1;
    window_end = -1;
    for (int s = 0; s < SLICES; s++) begin
      and_queued[s] = 0;
      and_finished[s] = 0;
      and_due[s] = core_cycle;
    end
    while (ands < SLICES * per_slice || core_cycle < window_end || window_end < 0) begin
      @(posedge core_clk);
      while (seen < record_slices.size()) begin
        and_finished[record_slices[seen]]++;
        and_due[record_slices[seen]] = core_cycle + WORKLOAD_AND_DELAY;
        if (first_record < 0) begin
          first_record = core_cycle;
          window_start = first_record + 72 * warm;
          window_end = window_start + 72 * periods;
          $display("workload: first record in cycle %0d, measuring from cycle %0d to %0d", first_record, window_start,
                   window_end);
        end
        seen++;
      end

      // Measure over whole periods once every engine is busy
      if (core_cycle == window_start) begin
        records_start = records_received;
        accesses_start = admitted_accesses;
        exchange_start = admitted_exchange;
        admitted_start = admitted_total;
      end
      if (core_cycle == window_end) begin
        and_in_window = (records_received - records_start) / 2;
        accesses = admitted_accesses - accesses_start;
        beats = admitted_exchange - exchange_start;
        descriptors = admitted_total - admitted_start;
      end

      if (desc_queue.size() >= 2) begin
        continue;
      end
      due_slice = -1;
      for (int s = 0; s < SLICES; s++) begin
        if (and_queued[s] - and_finished[s] < 2 && and_queued[s] < per_slice && and_due[s] <= core_cycle
            && (due_slice < 0 || and_due[s] < and_due[due_slice])) begin
          due_slice = s;
        end
      end
      if (due_slice >= 0) begin
        mask = '0;
        for (int k = 0; k < width; k++) begin
          mask[(due_slice + k) % SLICES] = 1'b1;
        end
        and_wire = 256 * (ands % 4) + 128 + ands / 4 % 128;
        send(make_gate(OP_AND, due_slice, pool_pick(written), pool_pick(written), and_wire, mask, next_gate()));
        and_queued[due_slice]++;
        ands++;
      end else begin
        send(make_gate(OP_XOR, xors % SLICES, pool_pick(written), pool_pick(written), pool_wire(written), 8'hFF,
                       next_gate()));
        written++;
        xors++;
      end
    end
    drain();

    rate = real'(and_in_window) * 1000.0 / real'(72 * periods);
    occupancy = real'(accesses) * 100.0 / real'(32 * 72 * periods);
    exchange_rate = real'(beats) / real'(72 * periods);
    $display("workload: %0d AND gates, %0d descriptors, %0d implied bank accesses and %0d exchange beats in %0d cycles",
             and_in_window, descriptors, accesses, beats, 72 * periods);
    $display("FIGURE and_gates_per_kcycle %0.1f", rate);
    $display("FIGURE bank_occupancy_pct %0.1f", occupancy);
    $display("FIGURE exchange_beats_per_cycle %0.2f", exchange_rate);
    $display("FIGURE cycles %0d", core_cycle);
    if (rate < 111.0) begin
      error($sformatf("%0d AND gates in %0d periods of 72 cycles, %0.1f a thousand cycles, under 111", and_in_window,
                      periods, rate));
    end
    check_random_bits();
    expect_idle("after the workload");
  endtask

  // Every AND gate's bit, inferred from its record, comes from the words supplied, one bit a gate from bit 0 up
  task automatic check_random_bits();
    int used;
    int slack;
    int ones_low;
    int ones_high;
    int position;

    used = int'(random_bits_inferred);

    // Allow a word of bits handed out and not yet used, since each slice can hold a bit ahead of its next AND gate
    slack = 32;
    ones_low = 0;
    ones_high = 0;
    for (position = 0; position < used + slack && position < 32 * rand_words.size(); position++) begin
      if (rand_words[position / 32][position % 32]) begin
        ones_high++;
        ones_low += (position < used) ? 1 : 0;
      end
    end
    ones_low -= slack;
    $display("random bits: %0d AND gates used %0d ones, %0d words taken, the first %0d bits hold %0d ones", used,
             random_ones_used, rand_words.size(), used, ones_low + slack);
    if (random_bits_unknown != 0 || used < 100) begin
      error($sformatf("random bits: %0d gates inferred and %0d not, the check needs every gate of at least 100",
                      used, random_bits_unknown));
    end
    if (32 * rand_words.size() < used) begin
      error($sformatf("random bits: %0d AND gates ran on %0d words, fewer than one bit a gate", used,
                      rand_words.size()));
    end
    if (random_ones_used < ones_low || random_ones_used > ones_high) begin
      error($sformatf("random bits: the gates used %0d ones, the words supplied %0d to %0d in their first bits",
                      random_ones_used, ones_low, ones_high));
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "random": test_random();
      "exchange": test_exchange();
      "reuse": test_reuse();
      "same_bank": test_same_bank();
      "write_buffer": test_write_buffer();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "latency": test_latency();
      "workload": test_workload();
      default: error($sformatf("unknown test %s", name));
    endcase
  endtask
