-- Ordering protocol, slice pipeline model

const
  ADDRESSES: 2;
  ADDRESSES_PER_BANK: 2;
  BANKS: 1;
  SLOTS: 3;
  ENTRIES: 2;
  TAGS: 2;
  DESCRIPTORS: 5;
  FREE_CREDITS: 2;

  -- Command beat forms: idle, an INPUT or remote write of each address, AND and XOR gates of each input pair with or
  -- without a write to this slice, and NOT gates of each input with or without one
  TWO_INPUT_FORMS: ADDRESSES * ADDRESSES * (ADDRESSES + 1);
  BEATS: 1 + 2 * ADDRESSES + 2 * TWO_INPUT_FORMS + ADDRESSES * (ADDRESSES + 1);

  -- Landings into the banks of a chosen gate that lost a bank wait one cycle
  HOLD_BANKS: true;

  -- Set to 1 to drop the held banks, 2 to drop the landed bypass of the written bits, 3 to let a landing take the
  -- bank of a same-bank second read
  FAULT: 0;

  -- Set to 1 to check that a ready gate waits only for the stalls that the documents state, 2 to allow a landing
  -- candidate's claim on a bank it does not take, 3 to also allow the issue stop during a second read, 4 to also
  -- let younger gates wait behind a chosen gate that lost its bank
  DOCUMENTED_STALLS: 0;

type
  Address: 0..ADDRESSES-1;
  BankId: 0..BANKS-1;
  Slot: 0..SLOTS-1;
  SlotOrNone: 0..SLOTS;
  EntryId: 0..ENTRIES-1;
  EntryOrNone: 0..ENTRIES;
  TagId: 0..TAGS-1;
  Label: 0..DESCRIPTORS;
  DescriptorCount: 1..DESCRIPTORS+1;
  FreeCount: 0..FREE_CREDITS;
  Kind: enum { IDLE, AND_GATE, XOR_GATE, NOT_GATE, INPUT_WRITE, REMOTE_WRITE };
  BeatForm: 0..BEATS-1;

  Command: record
    kind: Kind;
    wire_a: Address;
    wire_b: Address;
    wire_out: Address;
    own: boolean;
  end;
  BankSet: array [BankId] of boolean;
  SlotSet: array [Slot] of boolean;

  Gate: record
    valid: boolean;
    issued: boolean;
    done_a: boolean;
    done_b: boolean;
    ready_a: boolean;
    ready_b: boolean;
    linked_a: boolean;
    linked_b: boolean;
    link_a: EntryId;
    link_b: EntryId;
    needs_b: boolean;
    is_and: boolean;
    wire_a: Address;
    wire_b: Address;
    own: boolean;
    own_entry: EntryId;
    desc: Label;
    expect_a: Label;
    expect_b: Label;
  end;

  Entry: record
    valid: boolean;
    address: Address;
    tag: TagId;
    present: boolean;
    youngest: boolean;
    linked: boolean;
    link: EntryId;
    wait_a: SlotSet;
    wait_b: SlotSet;
    label: Label;
    desc: Label;
    remote: boolean;
  end;

var
  window: array [Slot] of Gate;
  table: array [EntryId] of Entry;
  written: array [Address] of boolean;
  landed: boolean;
  landed_address: Address;

  -- Label prep access stage, for the second read of a same-bank gate
  access_valid: boolean;
  access_slot: Slot;
  access_same_bank: boolean;
  access_wire_b: Address;

  -- Local write, a cycle after the output register loads
  local_valid: boolean;
  local_entry: EntryId;
  local_label: Label;

  -- Hash scheduler's next-gate slot and the free-gate queue credits
  and_owner: SlotOrNone;
  free_in_flight: FreeCount;

  held: BankSet;
  lost: SlotOrNone;

  -- Reference state: bank contents, newest writer in descriptor order, last landed writer, tags, descriptors
  bank: array [Address] of Label;
  newest: array [Address] of Label;
  last_landed: array [Address] of Label;
  tag_busy: array [TagId] of boolean;
  next_desc: DescriptorCount;

function bank_of(address: Address): BankId;
begin
  return address / ADDRESSES_PER_BANK;
end;

function gate_banks(w: Slot): BankSet;
var
  banks: BankSet;
begin
  for b: BankId do
    banks[b] := bank_of(window[w].wire_a) = b | (window[w].needs_b & bank_of(window[w].wire_b) = b);
  end;
  return banks;
end;

function drained(): boolean;
begin
  return next_desc = DESCRIPTORS + 1 & !landed & !access_valid & !local_valid
    & (forall w: Slot do !window[w].valid end)
    & (forall e: EntryId do !table[e].valid end);
end;

procedure reset_all();
begin
  for w: Slot do
    undefine window[w];
    window[w].valid := false;
  end;
  for e: EntryId do
    undefine table[e];
    table[e].valid := false;
  end;
  for a: Address do
    written[a] := false;
    bank[a] := 0;
    newest[a] := 0;
    last_landed[a] := 0;
  end;
  landed := false;
  undefine landed_address;
  access_valid := false;
  undefine access_slot;
  undefine access_same_bank;
  undefine access_wire_b;
  local_valid := false;
  undefine local_entry;
  undefine local_label;
  and_owner := SLOTS;
  free_in_flight := 0;
  for b: BankId do
    held[b] := false;
  end;
  lost := SLOTS;
  for t: TagId do
    tag_busy[t] := false;
  end;
  next_desc := 1;
end;

function free_slot(): SlotOrNone;
begin
  for w: Slot do
    if !window[w].valid then
      return w;
    end;
  end;
  return SLOTS;
end;

function free_entry(): EntryOrNone;
begin
  for e: EntryId do
    if !table[e].valid then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_tag(): 0..TAGS;
begin
  for t: TagId do
    if !tag_busy[t] then
      return t;
    end;
  end;
  return TAGS;
end;

-- Find the youngest pending write of an address
function youngest_entry(address: Address): EntryOrNone;
var
  found: EntryOrNone;
begin
  found := ENTRIES;
  for e: EntryId do
    if table[e].valid & table[e].youngest & table[e].address = address then
      assert found = ENTRIES "two youngest pending writes of one address";
      found := e;
    end;
  end;
  return found;
end;

function is_gate(kind: Kind): boolean;
begin
  return kind = AND_GATE | kind = XOR_GATE | kind = NOT_GATE;
end;

function two_inputs(kind: Kind): boolean;
begin
  return kind = AND_GATE | kind = XOR_GATE;
end;

-- Decode a beat form into a command. A gate with no write to this slice stands for every gate whose mask leaves the
-- slice out, OUTPUT gates included.
function decode(form: BeatForm): Command;
var
  command: Command;
  rest: 0..BEATS;
begin
  command.kind := IDLE;
  command.wire_a := 0;
  command.wire_b := 0;
  command.wire_out := 0;
  command.own := false;
  if form = 0 then
    return command;
  end;
  rest := form - 1;
  if rest < 2 * ADDRESSES then
    command.kind := rest < ADDRESSES ? INPUT_WRITE : REMOTE_WRITE;
    command.wire_out := rest % ADDRESSES;
    command.own := true;
    return command;
  end;
  rest := rest - 2 * ADDRESSES;
  if rest < 2 * TWO_INPUT_FORMS then
    command.kind := rest < TWO_INPUT_FORMS ? AND_GATE : XOR_GATE;
    rest := rest % TWO_INPUT_FORMS;
    command.wire_a := rest % ADDRESSES;
    command.wire_b := (rest / ADDRESSES) % ADDRESSES;
    rest := rest / (ADDRESSES * ADDRESSES);
  else
    rest := rest - 2 * TWO_INPUT_FORMS;
    command.kind := NOT_GATE;
    command.wire_a := rest % ADDRESSES;
    rest := rest / ADDRESSES;
  end;
  if rest < ADDRESSES then
    command.wire_out := rest;
    command.own := true;
  end;
  return command;
end;

-- Allow a beat with a free slot, entry and tag for what it needs, and a writer for every read
function beat_allowed(command: Command): boolean;
begin
  if command.kind = IDLE then
    return true;
  end;
  return next_desc <= DESCRIPTORS
    & (command.own -> free_entry() != ENTRIES & free_tag() != TAGS)
    & (is_gate(command.kind)
       -> free_slot() != SLOTS & newest[command.wire_a] != 0
          & (two_inputs(command.kind) -> newest[command.wire_b] != 0));
end;

-- Run one core cycle, whose inputs are the rule's parameters: the command beat, the exchange arrival, the gate that
-- the assembly releases, and whether the engines take the next AND gate.
ruleset form: BeatForm; arrive: EntryOrNone; release: SlotOrNone; take: boolean do
  rule "cycle"
    -- Accept an arrival only for a remote write still missing its label
    (arrive != ENTRIES -> table[arrive].valid & table[arrive].remote & !table[arrive].present)

    -- Release a gate once its reads are done and its AND label has left the next-gate slot
    & (release != SLOTS
       -> window[release].valid & window[release].issued & window[release].done_a
          & (window[release].done_b | !window[release].needs_b)
          & (!window[release].is_and | and_owner != release))

    & (take -> and_owner != SLOTS & !(access_valid & access_slot = and_owner))
    & beat_allowed(decode(form))
  ==>
  var
    command: Command;
    kind: Kind;
    wire_a: Address;
    wire_b: Address;
    wire_out: Address;
    own: boolean;
    second_read: boolean;
    second_bank: BankId;
    free_to_land: array [EntryId] of boolean;
    parked_ready: array [EntryId] of boolean;
    arrival_match: array [EntryId] of boolean;
    candidate: array [EntryId] of boolean;
    claimed: BankSet;
    land_fire: boolean;
    land_entry: EntryId;
    land_label: Label;
    eligible: SlotSet;
    pick: SlotOrNone;
    pick_banks: BankSet;
    pick_same_bank: boolean;
    issue_fire: boolean;
    commit_a: SlotSet;
    commit_b: SlotSet;
    accesses: array [BankId] of 0..3;
    enter: boolean;
    enter_slot: SlotOrNone;
    enter_needs_b: boolean;
    alloc: boolean;
    alloc_entry: EntryOrNone;
    alloc_tag: 0..TAGS;
    young: EntryOrNone;
    young_b: EntryOrNone;
    busy: BankSet;
    young_out: EntryOrNone;
    landing_young: boolean;
    written_a: boolean;
    written_b: boolean;
    desc: Label;
    next_held: BankSet;
    next_lost: SlotOrNone;
    release_own: boolean;
    release_entry: EntryId;
    release_label: Label;
  begin
    command := decode(form);
    kind := command.kind;
    wire_a := command.wire_a;
    wire_b := command.wire_b;
    wire_out := command.wire_out;
    own := command.own;

    -- Form the second read
    second_read := access_valid & access_same_bank;
    if second_read then
      second_bank := bank_of(access_wire_b);
    end;

    -- Find the landing candidates and the banks they claim
    for e: EntryId do
      free_to_land[e] := false;
      parked_ready[e] := false;
      arrival_match[e] := false;
      candidate[e] := false;
      if table[e].valid then
        free_to_land[e] := !table[e].linked
          & (forall w: Slot do !table[e].wait_a[w] & !table[e].wait_b[w] end)
          & !(second_read & bank_of(table[e].address) = second_bank & FAULT != 3)
          & !(HOLD_BANKS & held[bank_of(table[e].address)] & FAULT != 1);
        parked_ready[e] := free_to_land[e] & table[e].present;
        arrival_match[e] := arrive != ENTRIES & table[e].tag = table[arrive].tag;
        candidate[e] := parked_ready[e] | (arrival_match[e] & free_to_land[e])
          | (local_valid & local_entry = e & free_to_land[e]);
      end;
    end;
    for b: BankId do
      claimed[b] := exists e: EntryId do candidate[e] & bank_of(table[e].address) = b end;
    end;

    if arrive != ENTRIES then
      assert (forall e: EntryId do arrival_match[e] = (e = arrive) end) "exchange tag matches exactly one entry";
    end;
    if local_valid then
      assert table[local_entry].valid & !table[local_entry].present "local write to a pending entry without its label";
    end;

    -- Choose the landing, parked labels first, then the exchange, then the local write
    land_fire := false;
    for f: EntryId do
      if !land_fire & parked_ready[f] then
        land_fire := true;
        land_entry := f;
        land_label := table[f].label;
      end;
    end;
    if !land_fire & arrive != ENTRIES then
      if free_to_land[arrive] then
        land_fire := true;
        land_entry := arrive;
        land_label := table[arrive].desc;
      end;
    end;
    if !land_fire & local_valid then
      if free_to_land[local_entry] then
        land_fire := true;
        land_entry := local_entry;
        land_label := local_label;
      end;
    end;

    -- Pick the oldest eligible gate and issue it unless its banks are claimed
    pick := SLOTS;
    for w: Slot do
      alias gate: window[w] do
        eligible[w] := false;
        if gate.valid then
          eligible[w] := !gate.issued & gate.ready_a & (gate.ready_b | !gate.needs_b) & !second_read
            & (gate.is_and ? and_owner = SLOTS : free_in_flight < FREE_CREDITS);
        end;
        if eligible[w] then
          if pick = SLOTS then
            pick := w;
          elsif gate.desc < window[pick].desc then
            pick := w;
          end;
        end;
      end;
    end;
    issue_fire := false;
    pick_same_bank := false;
    for b: BankId do
      pick_banks[b] := false;
    end;
    if pick != SLOTS then
      pick_banks := gate_banks(pick);
      pick_same_bank := window[pick].needs_b & bank_of(window[pick].wire_a) = bank_of(window[pick].wire_b);
      issue_fire := !(exists b: BankId do claimed[b] & pick_banks[b] end);
    end;

    -- Check the starvation bound
    if lost != SLOTS then
      assert (issue_fire & pick = lost) | (pick != SLOTS & window[pick].desc < window[lost].desc)
        "chosen gate issues the cycle after it loses its bank";
    end;

    -- Check that a ready gate waits only for the documented stalls
    if DOCUMENTED_STALLS > 0 then
      for b: BankId do
        busy[b] := (land_fire & bank_of(table[land_entry].address) = b) | (second_read & second_bank = b)
          | (DOCUMENTED_STALLS >= 2 & claimed[b]);
      end;
      for w: Slot do
        if window[w].valid then
          if !window[w].issued & window[w].ready_a & (window[w].ready_b | !window[w].needs_b)
             & (window[w].is_and ? and_owner = SLOTS : free_in_flight < FREE_CREDITS)
             & !(DOCUMENTED_STALLS >= 3 & second_read)
             & !(DOCUMENTED_STALLS >= 4 & pick != SLOTS & pick != w)
             & !busy[bank_of(window[w].wire_a)] & !(window[w].needs_b & busy[bank_of(window[w].wire_b)]) then
            assert issue_fire "a ready gate waits only for the documented stalls";
          end;
        end;
      end;
    end;

    for w: Slot do
      commit_a[w] := issue_fire & pick = w;
      commit_b[w] := (issue_fire & pick = w & window[w].needs_b & !pick_same_bank)
        | (second_read & access_slot = w);
    end;

    -- Count the bank accesses and check the read labels
    for b: BankId do
      accesses[b] := 0;
    end;
    if land_fire then
      accesses[bank_of(table[land_entry].address)] := accesses[bank_of(table[land_entry].address)] + 1;
    end;
    if second_read then
      accesses[second_bank] := accesses[second_bank] + 1;
      assert bank[access_wire_b] = window[access_slot].expect_b "read returns the newest older write";
    end;
    if issue_fire then
      alias gate: window[pick] do
        accesses[bank_of(gate.wire_a)] := accesses[bank_of(gate.wire_a)] + 1;
        assert bank[gate.wire_a] = gate.expect_a "read returns the newest older write";
        if gate.needs_b & !pick_same_bank then
          accesses[bank_of(gate.wire_b)] := accesses[bank_of(gate.wire_b)] + 1;
          assert bank[gate.wire_b] = gate.expect_b "read returns the newest older write";
        end;
      end;
    end;
    assert (forall b: BankId do accesses[b] <= 1 end) "one access per bank a cycle";

    -- Check the landing against descriptor order
    if land_fire then
      alias entry: table[land_entry] do
        assert land_label = entry.desc "landing label is its writer's";
        assert last_landed[entry.address] < entry.desc "writes of one address land in descriptor order";
        for w: Slot do
          if window[w].valid & window[w].desc < entry.desc then
            assert !((!window[w].done_a & window[w].wire_a = entry.address)
                     | (window[w].needs_b & !window[w].done_b & window[w].wire_b = entry.address))
              "write lands before an older read of its address";
          end;
        end;
      end;
    end;

    -- Decode the command
    enter := is_gate(kind);
    alloc := own;
    enter_slot := SLOTS;
    enter_needs_b := two_inputs(kind) & wire_a != wire_b;
    alloc_entry := ENTRIES;
    alloc_tag := TAGS;
    if enter then
      enter_slot := free_slot();
    end;
    if alloc then
      alloc_entry := free_entry();
      alloc_tag := free_tag();
    end;
    if kind != IDLE then
      desc := next_desc;
    end;

    -- Bypass last cycle's landing into the written bits
    written_a := written[wire_a] | (FAULT != 2 & landed & landed_address = wire_a);
    written_b := written[wire_b] | (FAULT != 2 & landed & landed_address = wire_b);
    young := youngest_entry(wire_a);
    young_b := youngest_entry(wire_b);
    young_out := youngest_entry(wire_out);

    -- Release to the output register
    release_own := false;
    if release != SLOTS then
      release_own := window[release].own;
      if release_own then
        release_entry := window[release].own_entry;
        release_label := window[release].desc;
      end;
    end;

    -- Hold the banks of a chosen gate that did not issue
    next_lost := SLOTS;
    for b: BankId do
      next_held[b] := false;
    end;
    if pick != SLOTS & !issue_fire then
      next_held := pick_banks;
      next_lost := pick;
    end;

    -- Update the entries
    for e: EntryId do
      alias entry: table[e] do
        if entry.valid then
          if arrival_match[e] then
            entry.present := true;
            entry.label := table[arrive].desc;
          end;
          if local_valid & local_entry = e then
            entry.present := true;
            entry.label := local_label;
          end;
          if alloc & entry.youngest & entry.address = wire_out then
            entry.youngest := false;
          end;
          if land_fire & entry.linked then
            if entry.link = land_entry then
              entry.linked := false;
              undefine entry.link;
            end;
          end;
          for w: Slot do
            entry.wait_a[w] := entry.wait_a[w] & !commit_a[w];
            entry.wait_b[w] := entry.wait_b[w] & !commit_b[w];
          end;
        end;
      end;
    end;

    -- Update the window
    for w: Slot do
      alias gate: window[w] do
        if gate.valid then
          if commit_a[w] then
            gate.issued := true;
            gate.done_a := true;
          end;
          if commit_b[w] then
            gate.done_b := true;
          end;
          if land_fire & gate.linked_a then
            if gate.link_a = land_entry then
              gate.ready_a := true;
              gate.linked_a := false;
              undefine gate.link_a;
            end;
          end;
          if land_fire & gate.linked_b then
            if gate.link_b = land_entry then
              gate.ready_b := true;
              gate.linked_b := false;
              undefine gate.link_b;
            end;
          end;
        end;
      end;
    end;

    if issue_fire then
      if window[pick].is_and then
        and_owner := pick;
      else
        free_in_flight := free_in_flight + 1;
      end;
    end;
    if take then
      and_owner := SLOTS;
    end;
    if release != SLOTS then
      if !window[release].is_and then
        free_in_flight := free_in_flight - 1;
      end;
      undefine window[release];
      window[release].valid := false;
    end;

    -- Enter the gate
    if enter then
      alias gate: window[enter_slot] do
        undefine gate;
        gate.valid := true;
        gate.issued := false;
        gate.done_a := false;
        gate.done_b := false;
        gate.is_and := kind = AND_GATE;
        gate.needs_b := enter_needs_b;
        gate.wire_a := wire_a;
        gate.desc := desc;
        gate.expect_a := newest[wire_a];
        landing_young := young != ENTRIES & land_fire & land_entry = young;
        gate.linked_a := young != ENTRIES & !landing_young;
        gate.ready_a := young = ENTRIES ? written_a : landing_young;
        if gate.linked_a then
          gate.link_a := young;
        end;
        gate.ready_b := false;
        gate.linked_b := false;
        if enter_needs_b then
          young := young_b;
          gate.wire_b := wire_b;
          gate.expect_b := newest[wire_b];
          landing_young := young != ENTRIES & land_fire & land_entry = young;
          gate.linked_b := young != ENTRIES & !landing_young;
          gate.ready_b := young = ENTRIES ? written_b : landing_young;
          if gate.linked_b then
            gate.link_b := young;
          end;
        end;
        gate.own := own;
        if own then
          gate.own_entry := alloc_entry;
        end;
      end;
    end;

    -- Allocate the pending write
    if alloc then
      tag_busy[alloc_tag] := true;
      alias entry: table[alloc_entry] do
        undefine entry;
        entry.valid := true;
        entry.address := wire_out;
        entry.tag := alloc_tag;
        entry.present := kind = INPUT_WRITE;
        if kind = INPUT_WRITE then
          entry.label := desc;
        end;
        entry.youngest := true;
        entry.linked := young_out != ENTRIES & !(land_fire & land_entry = young_out);
        if entry.linked then
          entry.link := young_out;
        end;
        entry.desc := desc;
        entry.remote := kind = REMOTE_WRITE;
        for w: Slot do
          entry.wait_a[w] := false;
          entry.wait_b[w] := false;
          if window[w].valid & w != enter_slot then
            entry.wait_a[w] := !window[w].done_a & window[w].wire_a = wire_out & !commit_a[w];
            entry.wait_b[w] := window[w].needs_b & !window[w].done_b & window[w].wire_b = wire_out & !commit_b[w];
          end;
          if enter & w = enter_slot then
            entry.wait_a[w] := wire_a = wire_out;
            entry.wait_b[w] := enter_needs_b & wire_b = wire_out;
          end;
        end;
      end;
    end;

    -- Land the write
    if landed then
      written[landed_address] := true;
    end;
    if land_fire then
      bank[table[land_entry].address] := land_label;
      last_landed[table[land_entry].address] := table[land_entry].desc;
      tag_busy[table[land_entry].tag] := false;
      landed_address := table[land_entry].address;
      undefine table[land_entry];
      table[land_entry].valid := false;
    else
      undefine landed_address;
    end;
    landed := land_fire;

    -- Record the reference order
    if alloc then
      newest[wire_out] := desc;
    end;
    if kind != IDLE then
      next_desc := next_desc + 1;
    end;

    -- Load the next cycle's registers
    access_valid := issue_fire;
    if issue_fire then
      access_slot := pick;
      access_same_bank := pick_same_bank;
      access_wire_b := window[pick].needs_b ? window[pick].wire_b : window[pick].wire_a;
    else
      undefine access_slot;
      undefine access_same_bank;
      undefine access_wire_b;
    end;
    local_valid := release_own;
    if release_own then
      local_entry := release_entry;
      local_label := release_label;
    else
      undefine local_entry;
      undefine local_label;
    end;
    held := next_held;
    lost := next_lost;
  end;
end;

-- Start again once every descriptor has drained, so that only an unfinished run can stop
rule "drained, start again"
  drained()
==>
begin
  for t: TagId do
    assert !tag_busy[t] "write tag leaked";
  end;
  assert and_owner = SLOTS & free_in_flight = 0 "issue resource leaked";
  reset_all();
end;

startstate "reset"
begin
  reset_all();
end;

invariant "every busy tag names exactly one pending write"
  forall t: TagId do
    tag_busy[t] = exists e: EntryId do table[e].valid & table[e].tag = t end
  end
  & forall e: EntryId do forall f: EntryId do
      (e != f & table[e].valid & table[f].valid) -> table[e].tag != table[f].tag
    end end;

invariant "links point to an older pending write of the same address"
  forall e: EntryId do
    (table[e].valid & table[e].linked)
    -> (table[table[e].link].valid & table[table[e].link].address = table[e].address
        & !table[table[e].link].youngest & table[table[e].link].desc < table[e].desc)
  end;

invariant "readers are older gates that have not read"
  forall e: EntryId do forall w: Slot do
    (table[e].valid & (table[e].wait_a[w] | table[e].wait_b[w]))
    -> (window[w].valid & window[w].desc <= table[e].desc
        & (table[e].wait_a[w] -> !window[w].done_a & window[w].wire_a = table[e].address)
        & (table[e].wait_b[w] -> !window[w].done_b & window[w].wire_b = table[e].address))
  end end;

invariant "a waiting input is linked to a pending write of its address"
  forall w: Slot do
    window[w].valid
    -> ((window[w].linked_a -> (!window[w].ready_a & table[window[w].link_a].valid
                                & table[window[w].link_a].address = window[w].wire_a))
        & (window[w].linked_b -> (!window[w].ready_b & table[window[w].link_b].valid
                                  & table[window[w].link_b].address = window[w].wire_b)))
  end;

invariant "owned entries wait for their gate's label"
  forall w: Slot do
    (window[w].valid & window[w].own)
    -> (table[window[w].own_entry].valid & !table[window[w].own_entry].present
        & table[window[w].own_entry].desc = window[w].desc)
  end;

-- Cases to reach
cover "a chosen gate lost its bank to a landing"
  lost != SLOTS;

cover "a same-bank gate makes its second read"
  access_valid & access_same_bank;

cover "a held bank keeps a parked label waiting"
  exists e: EntryId do
    table[e].valid & table[e].present & !table[e].linked & held[bank_of(table[e].address)]
    & forall w: Slot do !table[e].wait_a[w] & !table[e].wait_b[w] end
  end;

cover "a write waits for an older write of its address"
  exists e: EntryId do table[e].valid & table[e].linked & table[e].present end;

cover "a write waits for an older read of its address"
  exists e: EntryId do table[e].valid & exists w: Slot do table[e].wait_a[w] | table[e].wait_b[w] end end;
