// Written bits and pending writes
module wire_table (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,
  input  logic            alloc,
  input  logic [9:0]      alloc_address,
  input  logic [5:0]      alloc_tag,
  input  logic            alloc_present,
  input  logic [127:0]    alloc_label,
  output logic [2:0]      alloc_entry,
  input  logic            enter,
  input  logic [2:0]      enter_slot,
  input  logic [9:0]      enter_wire_a,
  input  logic [9:0]      enter_wire_b,
  input  logic            enter_needs_b,
  output logic            enter_a_ready,
  output logic            enter_a_linked,
  output logic [2:0]      enter_a_link,
  output logic            enter_b_ready,
  output logic            enter_b_linked,
  output logic [2:0]      enter_b_link,
  input  logic [7:0]      pending_a,
  input  logic [7:0]      pending_b,
  input  logic [7:0][9:0] slot_wire_a,
  input  logic [7:0][9:0] slot_wire_b,
  input  logic [7:0]      commit_a,
  input  logic [7:0]      commit_b,
  input  logic            arrival_valid,
  input  logic [5:0]      arrival_tag,
  input  logic [127:0]    arrival_label,
  input  logic            local_valid,
  input  logic [2:0]      local_entry,
  input  logic [127:0]    local_label,
  input  logic            reserved,
  input  logic [1:0]      reserved_bank,
  input  logic [3:0]      held_banks,
  output logic [3:0]      claimed_banks,
  output logic            land_fire,
  output logic [2:0]      land_entry,
  output logic [9:0]      land_address,
  output logic [127:0]    write_data,
  output logic            landed,
  output logic [5:0]      landed_tag,
  output logic            empty
);

  localparam int ENTRIES = 8;
  localparam int SLOTS = 8;
  localparam int ADDRESSES = 1024;

  logic [ADDRESSES-1:0]           written;
  logic [9:0]                     landed_address;
  logic                           written_a;
  logic                           written_b;
  logic [ENTRIES-1:0]             valid;
  logic [ENTRIES-1:0][9:0]        address;
  logic [ENTRIES-1:0][5:0]        tag;
  logic [ENTRIES-1:0]             present;
  logic [ENTRIES-1:0]             youngest;
  logic [ENTRIES-1:0]             linked;
  logic [ENTRIES-1:0][2:0]        link;
  logic [ENTRIES-1:0][SLOTS-1:0]  wait_a;
  logic [ENTRIES-1:0][SLOTS-1:0]  wait_b;
  logic [127:0]                   label [ENTRIES];

  logic [ENTRIES-1:0] allocating;
  logic [ENTRIES-1:0] landing;
  logic [ENTRIES-1:0] free_to_land;
  logic [ENTRIES-1:0] parked_ready;
  logic [ENTRIES-1:0] arrival_match;
  logic [ENTRIES-1:0] local_match;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] arrival_parks;
  logic [ENTRIES-1:0] local_parks;
  logic [ENTRIES-1:0] alloc_young;
  logic [ENTRIES-1:0] read_a_young;
  logic [ENTRIES-1:0] read_b_young;
  logic [SLOTS-1:0]   new_wait_a;
  logic [SLOTS-1:0]   new_wait_b;
  logic               parked_land;
  logic               arrival_land;
  logic               local_land;
  logic [2:0]         parked_entry;
  logic [2:0]         arrival_entry;
  logic [127:0]       parked_label;
  logic [127:0]       land_label;

  // Lowest free entry for a new pending write
  always_comb begin
    alloc_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        alloc_entry = 3'(e);
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign allocating[e] = alloc && alloc_entry == 3'(e);
    assign alloc_young[e] = valid[e] && youngest[e] && address[e] == alloc_address;
    assign read_a_young[e] = valid[e] && youngest[e] && address[e] == enter_wire_a;
    assign read_b_young[e] = valid[e] && youngest[e] && address[e] == enter_wire_b;
    assign arrival_match[e] = valid[e] && tag[e] == arrival_tag;
    assign local_match[e] = local_entry == 3'(e);

    // Land once the label is here, the older write has landed and no older read is left
    assign free_to_land[e] = valid[e] && !linked[e] && !(|wait_a[e]) && !(|wait_b[e])
                             && !(reserved && address[e][9:8] == reserved_bank) && !held_banks[address[e][9:8]];
    assign parked_ready[e] = free_to_land[e] && present[e];
  end

  // Choose a landing, parked labels first, then the exchange, then the local write
  always_comb begin
    parked_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (parked_ready[e]) begin
        parked_entry = 3'(e);
      end
    end
    arrival_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      arrival_entry |= arrival_match[e] ? 3'(e) : 3'd0;
    end
  end

  // Banks that a landing may take this cycle, known without the choice itself
  for (genvar e = 0; e < ENTRIES; e++) begin : g_candidate
    assign candidate[e] = parked_ready[e] || (arrival_valid && arrival_match[e] && free_to_land[e])
                          || (local_valid && local_match[e] && free_to_land[e]);
  end

  always_comb begin
    claimed_banks = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      claimed_banks[address[e][9:8]] |= candidate[e];
    end
  end

  assign parked_land = |parked_ready;
  assign arrival_land = !parked_land && arrival_valid && |(arrival_match & free_to_land);
  assign local_land = !parked_land && !arrival_land && local_valid && |(local_match & free_to_land);
  assign land_fire = parked_land || arrival_land || local_land;
  assign land_entry = parked_land ? parked_entry : (arrival_land ? arrival_entry : local_entry);
  assign land_address = address[land_entry];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_landing
    assign landing[e] = land_fire && land_entry == 3'(e);
    assign arrival_parks[e] = arrival_valid && arrival_match[e];
    assign local_parks[e] = local_valid && local_match[e];
  end

  always_comb begin
    parked_label = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      parked_label |= (parked_land && parked_entry == 3'(e)) ? label[e] : '0;
    end
  end

  assign land_label = parked_land ? parked_label : (arrival_land ? arrival_label : local_label);

  // Bank write data and the landing report
  always_ff @(posedge core_clk) begin
    if (land_fire) begin
      write_data <= land_label;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      landed <= 1'b0;
    end else begin
      landed <= land_fire;
    end
    landed_tag <= tag[land_entry];
    landed_address <= land_address;
  end

  // Written bits, set a cycle after the landing from its registered address
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      written <= '0;
    end else if (landed) begin
      written[landed_address] <= 1'b1;
    end
  end

  assign written_a = written[enter_wire_a] || (landed && landed_address == enter_wire_a);
  assign written_b = written[enter_wire_b] || (landed && landed_address == enter_wire_b);

  // Reader set of a new entry: gates in the window, and the one entering with it, that have not read its address
  for (genvar s = 0; s < SLOTS; s++) begin : g_readers
    assign new_wait_a[s] = ((pending_a[s] && slot_wire_a[s] == alloc_address) || (enter && enter_slot == 3'(s) && enter_wire_a == alloc_address))
                           && !commit_a[s];
    assign new_wait_b[s] = ((pending_b[s] && slot_wire_b[s] == alloc_address)
                            || (enter && enter_needs_b && enter_slot == 3'(s) && enter_wire_b == alloc_address))
                           && !commit_b[s];
  end

  // Inputs of an entering gate link to the youngest pending write of their address
  always_comb begin
    enter_a_link = '0;
    enter_b_link = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      enter_a_link |= read_a_young[e] ? 3'(e) : 3'd0;
      enter_b_link |= read_b_young[e] ? 3'(e) : 3'd0;
    end
  end

  assign enter_a_linked = |(read_a_young & ~landing);
  assign enter_a_ready = |read_a_young ? |(read_a_young & landing) : written_a;
  assign enter_b_linked = |(read_b_young & ~landing);
  assign enter_b_ready = |read_b_young ? |(read_b_young & landing) : written_b;

  // Entry state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~landing) | allocating;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge core_clk) begin
      if (allocating[e]) begin
        address[e] <= alloc_address;
        tag[e] <= alloc_tag;
        present[e] <= alloc_present;
        youngest[e] <= 1'b1;
        linked[e] <= |(alloc_young & ~landing);
        link[e] <= 3'd0;
        for (int older = 0; older < ENTRIES; older++) begin
          if (alloc_young[older]) begin
            link[e] <= 3'(older);
          end
        end
        wait_a[e] <= new_wait_a;
        wait_b[e] <= new_wait_b;
      end else begin
        if (arrival_parks[e] || local_parks[e]) begin
          present[e] <= 1'b1;
        end
        if (alloc && alloc_young[e]) begin
          youngest[e] <= 1'b0;
        end
        if (land_fire && linked[e] && link[e] == land_entry) begin
          linked[e] <= 1'b0;
        end
        wait_a[e] <= wait_a[e] & ~commit_a;
        wait_b[e] <= wait_b[e] & ~commit_b;
      end
    end

    // Parking storage, clocked only when a label arrives. Every arrival is stored, even one that lands at once,
    // so that the clock enable does not wait for the landing choice.
    logic label_clock;
    logic label_load;

    assign label_load = (allocating[e] && alloc_present) || arrival_parks[e] || local_parks[e];

    clock_gate u_label_gate (
      .clock       (core_clk),
      .enable      (label_load),
      .test_enable (scan_en),
      .gated_clock (label_clock)
    );

    logic [127:0] stored;

    always_ff @(posedge label_clock) begin
      stored <= allocating[e] ? alloc_label : (arrival_parks[e] ? arrival_label : local_label);
    end

    assign label[e] = stored;
  end

  assign empty = !(|valid);

  // Invariants of the table
  for (genvar e = 0; e < ENTRIES; e++) begin : g_check
    readers_still_pending : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      !valid[e] || ((wait_a[e] & ~pending_a) == '0 && (wait_b[e] & ~pending_b) == '0));
    link_to_older_same_address : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      !(valid[e] && linked[e]) || (valid[link[e]] && address[link[e]] == address[e] && !youngest[link[e]]));
    one_youngest : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      !(valid[e]) || (exactly_one(valid & youngest & same_address(e))));
    land_with_label : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      !(landing[e]) || (present[e] || (arrival_land && arrival_match[e]) || (local_land && local_match[e])));
    park_once : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !((arrival_parks[e] || local_parks[e])) || (!present[e]));
  end

  alloc_has_room : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(alloc) || (!(&valid)));
  arrival_matches_one : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(arrival_valid) || (exactly_one(arrival_match)));
  arrival_not_present : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(arrival_valid) || (!(|(arrival_match & present))));
  local_to_pending : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(local_valid) || (valid[local_entry] && !present[local_entry]));
  local_and_arrival_differ : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    !(local_valid && arrival_valid) || (!arrival_match[local_entry]));
  landing_claimed : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !land_fire || claimed_banks[land_address[9:8]]);
  landing_bank_free : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(land_fire && reserved) || (land_address[9:8] != reserved_bank));
  landing_not_held : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !land_fire || !held_banks[land_address[9:8]]);

  function automatic logic [ENTRIES-1:0] same_address(int entry);
    logic [ENTRIES-1:0] found;
    for (int e = 0; e < ENTRIES; e++) begin
      found[e] = address[e] == address[entry];
    end
    return found;
  endfunction

  function automatic logic exactly_one(logic [7:0] bits);
    return bits != '0 && (bits & (bits - 8'd1)) == '0;
  endfunction

endmodule
