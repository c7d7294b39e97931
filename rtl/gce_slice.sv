// Garbling slice
module gce_slice #(
  parameter int ENGINES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   cmd_slice,
  input  logic         cmd_valid,
  input  logic         cmd_config,
  input  logic [81:0]  cmd_data,
  input  logic [127:0] cmd_label,
  output logic         cmd_window_free,
  output logic         cmd_landed,
  output logic [5:0]   cmd_landed_tag,
  output logic         cmd_idle,
  output logic         cmd_stalled,
  output logic         xout_valid,
  input  logic         xout_ready,
  output logic [127:0] xout_label,
  output logic [5:0]   xout_tag,
  output logic [7:0]   xout_mask,
  input  logic         xin_valid,
  input  logic [127:0] xin_label,
  input  logic [5:0]   xin_tag,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,
  output logic         rec_last,
  output logic         color_valid,
  input  logic         color_ready,
  output logic [32:0]  color_data,
  input  logic         rand_valid,
  output logic         rand_ready,
  input  logic         rand_data,
  input  logic         scan_en,
  // verilator lint_off UNUSED
  // Scan chains are stitched after placement, so the RTL leaves scan_in unread.
  input  logic [5:0]   scan_in,
  // verilator lint_on UNUSED
  output logic [5:0]   scan_out
);

  localparam logic [2:0] OP_XOR = 3'd0;
  localparam logic [2:0] OP_AND = 3'd1;
  localparam logic [2:0] OP_NOT = 3'd2;
  localparam logic [2:0] OP_INPUT = 3'd3;
  localparam logic [2:0] OP_OUTPUT = 3'd4;
  localparam int STALL_CYCLES = 1024;

  assign scan_out = '0;

  // Command input register
  logic         command_valid;
  logic         command_config;
  logic [81:0]  command_data;
  logic [127:0] command_label;
  logic [2:0]   slice_number;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
    command_config <= cmd_config;
    command_data <= cmd_data;
    command_label <= cmd_label;
    slice_number <= cmd_slice;
  end

  // Decode
  logic [2:0]  opcode;
  logic [2:0]  gate_slice;
  logic [9:0]  wire_a;
  logic [9:0]  wire_b;
  logic [9:0]  wire_out;
  logic [7:0]  mask;
  logic [31:0] gate;
  logic [5:0]  tag;
  logic        gate_beat;
  logic        enter;
  logic        alloc;
  logic        config_load;

  assign opcode = command_data[2:0];
  assign gate_slice = command_data[5:3];
  assign wire_a = command_data[15:6];
  assign wire_b = command_data[25:16];
  assign wire_out = command_data[35:26];
  assign mask = command_data[43:36];
  assign gate = command_data[75:44];
  assign tag = command_data[81:76];

  assign gate_beat = command_valid && !command_config;
  assign enter = gate_beat && gate_slice == slice_number
                 && (opcode == OP_XOR || opcode == OP_AND || opcode == OP_NOT || opcode == OP_OUTPUT);
  assign alloc = gate_beat && mask[slice_number]
                 && (opcode == OP_XOR || opcode == OP_AND || opcode == OP_NOT || opcode == OP_INPUT);
  assign config_load = command_valid && command_config;

  // Offset and tweak base
  logic [127:0] offset;
  logic [63:0]  tweak_base;

  always_ff @(posedge core_clk) begin
    if (config_load) begin
      offset <= {command_label[127:1], 1'b1};
      tweak_base <= command_data[63:0];
    end
  end

  // Units
  logic [2:0]       alloc_entry;
  logic [2:0]       enter_slot;
  logic             enter_needs_b;
  logic             enter_a_ready;
  logic             enter_a_linked;
  logic [2:0]       enter_a_link;
  logic             enter_b_ready;
  logic             enter_b_linked;
  logic [2:0]       enter_b_link;
  logic             land_fire;
  logic [2:0]       land_entry;
  logic [9:0]       land_address;
  logic [127:0]     write_data;
  logic             table_empty;
  logic             pick_valid;
  logic [2:0]       pick_slot;
  logic [2:0]       pick_opcode;
  logic [9:0]       pick_wire_a;
  logic [9:0]       pick_wire_b;
  logic             pick_needs_b;
  logic             pick_same_bank;
  logic [3:0]       pick_banks;
  logic [3:0]       claimed_banks;
  logic [3:0]       held_banks;
  logic             issue_fire;
  logic             second_read;
  logic [2:0]       second_slot;
  logic [9:0]       second_wire;
  logic             release_fire;
  logic [2:0]       release_slot;
  logic [7:0]       pending_a;
  logic [7:0]       pending_b;
  logic [7:0][9:0]  slot_wire_a;
  logic [7:0][9:0]  slot_wire_b;
  logic [7:0]       commit_a;
  logic [7:0]       commit_b;
  logic [7:0][9:0]  slot_wire_out;
  logic [7:0][7:0]  slot_mask;
  logic [7:0][31:0] slot_gate;
  logic [7:0][5:0]  slot_tag;
  logic [7:0]       slot_own;
  logic [7:0][2:0]  slot_own_entry;
  logic             window_empty;
  logic             window_waiting;
  logic             next_free;
  logic             free_credit;
  logic             arrival_valid;
  logic [127:0]     arrival_label;
  logic [5:0]       arrival_tag;
  logic             local_valid;
  logic [2:0]       local_entry;
  logic [127:0]     out_label;
  logic             out_empty;
  logic [3:0][127:0] bank_data;
  logic             prep_valid;
  logic [2:0]       prep_slot;
  logic [2:0]       prep_opcode;
  logic [127:0]     prep_a;
  logic [127:0]     prep_b;
  logic [127:0]     prep_free_label;
  logic             prep_and;
  logic             accumulator_empty;
  logic             accumulator_active;
  logic             init;
  logic [127:0]     init_a;
  logic [127:0]     init_b;
  logic             init_random;
  logic [2:0]       init_slot;
  logic             capture;
  logic [2:0]       capture_pass;
  logic [ENGINES-1:0][63:0] capture_pad;
  logic [ENGINES-1:0] capture_bit;
  logic             free_valid;
  logic [2:0]       free_slot;
  logic [2:0]       free_opcode;
  logic [127:0]     free_label;
  logic             free_take;
  logic             xout_push;
  logic [5:0]       push_tag;
  logic [7:0]       push_mask;
  logic             xout_accept;
  logic             xchg_empty;
  logic             record_accept;
  logic             record_push;
  logic [127:0]     record_first;
  logic [127:0]     record_second;
  logic             color_accept;
  logic             color_push;
  logic [32:0]      color_beat;
  logic             records_empty;

  wire_table u_wire_table (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .alloc          (alloc),
    .alloc_address  (wire_out),
    .alloc_tag      (tag),
    .alloc_present  (opcode == OP_INPUT),
    .alloc_label    (command_label),
    .alloc_entry    (alloc_entry),
    .enter          (enter),
    .enter_slot     (enter_slot),
    .enter_wire_a   (wire_a),
    .enter_wire_b   (wire_b),
    .enter_needs_b  (enter_needs_b),
    .enter_a_ready  (enter_a_ready),
    .enter_a_linked (enter_a_linked),
    .enter_a_link   (enter_a_link),
    .enter_b_ready  (enter_b_ready),
    .enter_b_linked (enter_b_linked),
    .enter_b_link   (enter_b_link),
    .pending_a      (pending_a),
    .pending_b      (pending_b),
    .slot_wire_a    (slot_wire_a),
    .slot_wire_b    (slot_wire_b),
    .commit_a       (commit_a),
    .commit_b       (commit_b),
    .arrival_valid  (arrival_valid),
    .arrival_tag    (arrival_tag),
    .arrival_label  (arrival_label),
    .local_valid    (local_valid),
    .local_entry    (local_entry),
    .local_label    (out_label),
    .reserved       (second_read),
    .reserved_bank  (second_wire[9:8]),
    .held_banks     (held_banks),
    .claimed_banks  (claimed_banks),
    .land_fire      (land_fire),
    .land_entry     (land_entry),
    .land_address   (land_address),
    .write_data     (write_data),
    .landed         (cmd_landed),
    .landed_tag     (cmd_landed_tag),
    .empty          (table_empty)
  );

  issue_window u_issue_window (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .enter           (enter),
    .enter_opcode    (opcode),
    .enter_wire_a    (wire_a),
    .enter_wire_b    (wire_b),
    .enter_wire_out  (wire_out),
    .enter_mask      (mask),
    .enter_gate      (gate),
    .enter_tag       (tag),
    .enter_own       (alloc),
    .enter_own_entry (alloc_entry),
    .enter_a_ready   (enter_a_ready),
    .enter_a_linked  (enter_a_linked),
    .enter_a_link    (enter_a_link),
    .enter_b_ready   (enter_b_ready),
    .enter_b_linked  (enter_b_linked),
    .enter_b_link    (enter_b_link),
    .enter_slot      (enter_slot),
    .enter_needs_b   (enter_needs_b),
    .land_fire       (land_fire),
    .land_entry      (land_entry),
    .and_free        (next_free),
    .free_credit     (free_credit),
    .block           (second_read),
    .pick_valid      (pick_valid),
    .pick_slot       (pick_slot),
    .pick_opcode     (pick_opcode),
    .pick_wire_a     (pick_wire_a),
    .pick_wire_b     (pick_wire_b),
    .pick_needs_b    (pick_needs_b),
    .pick_same_bank  (pick_same_bank),
    .pick_banks      (pick_banks),
    .issue_fire      (issue_fire),
    .second_fire     (second_read),
    .second_slot     (second_slot),
    .release_fire    (release_fire),
    .release_slot    (release_slot),
    .pending_a       (pending_a),
    .pending_b       (pending_b),
    .slot_wire_a     (slot_wire_a),
    .slot_wire_b     (slot_wire_b),
    .commit_a        (commit_a),
    .commit_b        (commit_b),
    .slot_wire_out   (slot_wire_out),
    .slot_mask       (slot_mask),
    .slot_gate       (slot_gate),
    .slot_tag        (slot_tag),
    .slot_own        (slot_own),
    .slot_own_entry  (slot_own_entry),
    .window_free     (cmd_window_free),
    .empty           (window_empty),
    .waiting         (window_waiting)
  );

  // A landing takes its bank ahead of an issue read. The issue checks every bank a landing may take,
  // so that it does not wait for the landing choice.
  logic [1:0] land_bank;

  assign land_bank = land_address[9:8];
  assign issue_fire = pick_valid && !(|(claimed_banks & pick_banks));

  // Hold landings for a cycle in the banks of a gate that lost to one
  // Without this a host that sends INPUT labels to one bank every cycle would hold off its reads for as long as it
  // sends. The held landings wait in their parking entries, so the chosen gate issues in the next cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_banks <= '0;
    end else begin
      held_banks <= (pick_valid && !issue_fire) ? pick_banks : 4'd0;
    end
  end

  held_pick_issues : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    !(pick_valid && held_banks != 4'd0 && (pick_banks & ~held_banks) == 4'd0) || issue_fire);

  // Bank requests
  logic [3:0]      bank_access;
  logic [3:0]      bank_write;
  logic [3:0][7:0] bank_entry;

  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    logic second_here;
    logic read_a_here;
    logic read_b_here;

    assign bank_write[bank] = land_fire && land_bank == 2'(bank);
    assign second_here = second_read && second_wire[9:8] == 2'(bank);
    assign read_a_here = issue_fire && pick_wire_a[9:8] == 2'(bank);
    assign read_b_here = issue_fire && pick_needs_b && !pick_same_bank && pick_wire_b[9:8] == 2'(bank);
    assign bank_access[bank] = bank_write[bank] || second_here || read_a_here || read_b_here;
    assign bank_entry[bank] = bank_write[bank] ? land_address[7:0]
                              : (second_here ? second_wire[7:0] : (pick_wire_a[9:8] == 2'(bank) ? pick_wire_a[7:0] : pick_wire_b[7:0]));

    one_request : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      at_most_one({bank_write[bank], second_here, read_a_here, read_b_here}));
  end

  label_bank u_bank0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .access     (bank_access[0]),
    .write      (bank_write[0]),
    .entry      (bank_entry[0]),
    .write_data (write_data),
    .read_data  (bank_data[0])
  );

  label_bank u_bank1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .access     (bank_access[1]),
    .write      (bank_write[1]),
    .entry      (bank_entry[1]),
    .write_data (write_data),
    .read_data  (bank_data[1])
  );

  label_bank u_bank2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .access     (bank_access[2]),
    .write      (bank_write[2]),
    .entry      (bank_entry[2]),
    .write_data (write_data),
    .read_data  (bank_data[2])
  );

  label_bank u_bank3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .access     (bank_access[3]),
    .write      (bank_write[3]),
    .entry      (bank_entry[3]),
    .write_data (write_data),
    .read_data  (bank_data[3])
  );

  label_prep u_label_prep (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .issue_fire      (issue_fire),
    .issue_slot      (pick_slot),
    .issue_opcode    (pick_opcode),
    .issue_bank_a    (pick_wire_a[9:8]),
    .issue_wire_b    (pick_wire_b),
    .issue_needs_b   (pick_needs_b),
    .issue_same_bank (pick_same_bank),
    .bank_data       (bank_data),
    .offset          (offset),
    .second_read     (second_read),
    .second_slot     (second_slot),
    .second_wire     (second_wire),
    .prep_valid      (prep_valid),
    .prep_slot       (prep_slot),
    .prep_opcode     (prep_opcode),
    .prep_a          (prep_a),
    .prep_b          (prep_b),
    .prep_free_label (prep_free_label)
  );

  assign prep_and = prep_opcode == OP_AND;

  hash_sched #(
    .ENGINES (ENGINES)
  ) u_hash_sched (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .offset            (offset),
    .tweak_base        (tweak_base),
    .next_free         (next_free),
    .next_reserve      (issue_fire && pick_opcode == OP_AND),
    .prep_load         (prep_valid && prep_and),
    .prep_slot         (prep_slot),
    .prep_a            (prep_a),
    .prep_b            (prep_b),
    .slot_gate         (slot_gate),
    .rand_valid        (rand_valid),
    .rand_ready        (rand_ready),
    .rand_data         (rand_data),
    .accumulator_empty (accumulator_empty),
    .accumulator_active (accumulator_active),
    .init              (init),
    .init_a            (init_a),
    .init_b            (init_b),
    .init_random       (init_random),
    .init_slot         (init_slot),
    .capture           (capture),
    .capture_pass      (capture_pass),
    .capture_pad       (capture_pad),
    .capture_bit       (capture_bit)
  );

  free_queue u_free_queue (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .issue       (issue_fire && pick_opcode != OP_AND),
    .credit      (free_credit),
    .push        (prep_valid && !prep_and),
    .push_slot   (prep_slot),
    .push_opcode (prep_opcode),
    .push_label  (prep_free_label),
    .pop         (free_take),
    .head_valid  (free_valid),
    .head_slot   (free_slot),
    .head_opcode (free_opcode),
    .head_label  (free_label)
  );

  assembly #(
    .ENGINES (ENGINES)
  ) u_assembly (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .offset            (offset),
    .slice_number      (slice_number),
    .init              (init),
    .init_a            (init_a),
    .init_b            (init_b),
    .init_random       (init_random),
    .init_slot         (init_slot),
    .accumulator_empty (accumulator_empty),
    .accumulator_active (accumulator_active),
    .capture           (capture),
    .capture_pass      (capture_pass),
    .capture_pad       (capture_pad),
    .capture_bit       (capture_bit),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .free_opcode       (free_opcode),
    .free_label        (free_label),
    .free_take         (free_take),
    .slot_wire_out     (slot_wire_out),
    .slot_mask         (slot_mask),
    .slot_gate         (slot_gate),
    .slot_tag          (slot_tag),
    .slot_own          (slot_own),
    .slot_own_entry    (slot_own_entry),
    .release_fire      (release_fire),
    .release_slot      (release_slot),
    .local_valid       (local_valid),
    .local_entry       (local_entry),
    .out_label         (out_label),
    .xout_push         (xout_push),
    .xout_tag          (push_tag),
    .xout_mask         (push_mask),
    .xout_accept       (xout_accept),
    .record_accept     (record_accept),
    .record_push       (record_push),
    .record_first      (record_first),
    .record_second     (record_second),
    .color_accept      (color_accept),
    .color_push        (color_push),
    .color_beat        (color_beat),
    .out_empty         (out_empty)
  );

  xchg_port u_xchg_port (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .push          (xout_push),
    .push_label    (out_label),
    .push_tag      (push_tag),
    .push_mask     (push_mask),
    .accept        (xout_accept),
    .empty         (xchg_empty),
    .xout_valid    (xout_valid),
    .xout_ready    (xout_ready),
    .xout_label    (xout_label),
    .xout_tag      (xout_tag),
    .xout_mask     (xout_mask),
    .xin_valid     (xin_valid),
    .xin_label     (xin_label),
    .xin_tag       (xin_tag),
    .arrival_valid (arrival_valid),
    .arrival_label (arrival_label),
    .arrival_tag   (arrival_tag)
  );

  record_port u_record_port (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .record_push   (record_push),
    .record_first  (record_first),
    .record_second (record_second),
    .record_accept (record_accept),
    .color_push    (color_push),
    .color_beat    (color_beat),
    .color_accept  (color_accept),
    .empty         (records_empty),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .color_valid   (color_valid),
    .color_ready   (color_ready),
    .color_data    (color_data)
  );

  // Show the stall flag while a gate has waited 1,024 cycles with no issue
  logic [9:0] quiet_cycles;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      quiet_cycles <= '0;
      cmd_stalled <= 1'b0;
    end else begin
      if (!window_waiting || issue_fire) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != 10'(STALL_CYCLES - 1)) begin
        quiet_cycles <= quiet_cycles + 10'd1;
      end
      cmd_stalled <= window_waiting && !issue_fire && quiet_cycles == 10'(STALL_CYCLES - 1);
    end
  end

  // Report idle when the slice holds nothing
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_idle <= 1'b0;
    end else begin
      cmd_idle <= !command_valid && window_empty && table_empty && !arrival_valid && out_empty && xchg_empty && records_empty;
    end
  end

  gate_beat_decoded : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(gate_beat) || (opcode <= OP_OUTPUT));

  function automatic logic at_most_one(logic [3:0] bits);
    return (bits & (bits - 4'd1)) == '0;
  endfunction

endmodule
