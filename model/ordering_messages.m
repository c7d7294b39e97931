-- Ordering protocol, message model

const
  SLICES: 2;
  ADDRESSES: 2;
  WINDOW: 2;
  ENTRIES: 2;
  TAGS: 2;
  DESCRIPTORS: 4;
  HUB_DEPTH: 2;

  -- Slices that run gates, the others only receive labels
  WORKERS: 2;

  -- Set to 1 to build the model with a new pending write that does not wait for older reads on input b, 2 with a
  -- hub that drops a multicast beat once its first destination has it
  FAULT: 0;

type
  SliceId: 0..SLICES-1;
  SliceCount: 0..SLICES;
  MaskCode: 0..(1 << SLICES) - 1;
  Address: 0..ADDRESSES-1;
  Slot: 0..WINDOW-1;
  SlotCount: 0..WINDOW;
  EntryId: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  TagId: 0..TAGS-1;
  Label: 0..DESCRIPTORS;
  DescriptorCount: 1..DESCRIPTORS+1;
  QueueIndex: 0..HUB_DEPTH-1;
  QueueCount: 0..HUB_DEPTH;
  Opcode: enum { XOR, AND, NOT, INPUT, OUTPUT };
  SliceSet: array [SliceId] of boolean;

  Gate: record
    valid: boolean;
    issued: boolean;
    desc: Label;
    needs_b: boolean;
    wire_a: Address;
    wire_b: Address;
    ready_a: boolean;
    ready_b: boolean;
    link_a: EntryId;
    link_b: EntryId;
    expect_a: Label;
    expect_b: Label;
    writes: boolean;
    mask: SliceSet;
    tag: TagId;
    own_entry: EntryId;
  end;

  Entry: record
    valid: boolean;
    address: Address;
    tag: TagId;
    desc: Label;
    present: boolean;
    label: Label;
    youngest: boolean;
    linked: boolean;
    link: EntryId;
    readers: array [Slot] of boolean;
  end;

  Beat: record
    tag: TagId;
    label: Label;
    remaining: SliceSet;
  end;

  Slice: record
    window: array [Slot] of Gate;
    table: array [EntryId] of Entry;
    written: array [Address] of boolean;
    bank: array [Address] of Label;
    newest: array [Address] of Label;
    last_landed: array [Address] of Label;
    queue: array [QueueIndex] of Beat;
    queued: QueueCount;
  end;

var
  slices: array [SliceId] of Slice;
  pointer: array [SliceId] of SliceId;
  window_credit: array [SliceId] of SlotCount;
  parking_credit: array [SliceId] of EntryCount;
  tag_busy: array [TagId] of boolean;
  outstanding: array [TagId] of SliceSet;
  next_desc: DescriptorCount;

-- Decode a mask code into a set of slices
function in_mask(code: MaskCode; slice: SliceId): boolean;
begin
  return ((code >> slice) & 1) = 1;
end;

function entries_used(s: SliceId): EntryCount;
var
  used: EntryCount;
begin
  used := 0;
  for e: EntryId do
    if slices[s].table[e].valid then
      used := used + 1;
    end;
  end;
  return used;
end;

function slots_used(s: SliceId): SlotCount;
var
  used: SlotCount;
begin
  used := 0;
  for w: Slot do
    if slices[s].window[w].valid then
      used := used + 1;
    end;
  end;
  return used;
end;

function mask_empty(mask: SliceSet): boolean;
begin
  return forall s: SliceId do !mask[s] end;
end;

function drained(): boolean;
begin
  return next_desc = DESCRIPTORS + 1
    & forall s: SliceId do
        slices[s].queued = 0
        & (forall w: Slot do !slices[s].window[w].valid end)
        & (forall e: EntryId do !slices[s].table[e].valid end)
      end;
end;

-- Find the oldest descriptor still holding a slot, an entry or a beat
function oldest(): 0..DESCRIPTORS+1;
var
  found: 0..DESCRIPTORS+1;
begin
  found := DESCRIPTORS + 1;
  for s: SliceId do
    for w: Slot do
      if slices[s].window[w].valid & slices[s].window[w].desc < found then
        found := slices[s].window[w].desc;
      end;
    end;
    for e: EntryId do
      if slices[s].table[e].valid & slices[s].table[e].desc < found then
        found := slices[s].table[e].desc;
      end;
    end;
    for q: QueueIndex do
      if q < slices[s].queued & slices[s].queue[q].label < found then
        found := slices[s].queue[q].label;
      end;
    end;
  end;
  return found;
end;

-- Check that the oldest descriptor's gate can issue or release, that one of its writes can land, or that its label
-- is in the exchange, whose head beats always move
function oldest_can_move(): boolean;
var
  desc: 0..DESCRIPTORS+1;
begin
  desc := oldest();
  if desc = DESCRIPTORS + 1 then
    return true;
  end;
  for s: SliceId do
    for w: Slot do
      alias gate: slices[s].window[w] do
        if gate.valid & gate.desc = desc then
          if !gate.issued then
            return gate.ready_a & (!gate.needs_b | gate.ready_b);
          end;
          return true;
        end;
      end;
    end;
  end;
  for s: SliceId do
    for e: EntryId do
      alias entry: slices[s].table[e] do
        if entry.valid & entry.desc = desc & entry.present & !entry.linked
           & forall w: Slot do !entry.readers[w] end then
          return true;
        end;
      end;
    end;
    for q: QueueIndex do
      if q < slices[s].queued & slices[s].queue[q].label = desc then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure reset_all();
begin
  for s: SliceId do
    for w: Slot do
      undefine slices[s].window[w];
      slices[s].window[w].valid := false;
    end;
    for e: EntryId do
      undefine slices[s].table[e];
      slices[s].table[e].valid := false;
    end;
    for a: Address do
      slices[s].written[a] := false;
      slices[s].bank[a] := 0;
      slices[s].newest[a] := 0;
      slices[s].last_landed[a] := 0;
    end;
    undefine slices[s].queue;
    slices[s].queued := 0;
    pointer[s] := 0;
    window_credit[s] := WINDOW;
    parking_credit[s] := ENTRIES;
  end;
  for t: TagId do
    tag_busy[t] := false;
    for s: SliceId do
      outstanding[t][s] := false;
    end;
  end;
  next_desc := 1;
end;

-- Find the youngest pending write of an address
function youngest_entry(s: SliceId; address: Address): 0..ENTRIES;
var
  found: 0..ENTRIES;
begin
  found := ENTRIES;
  for e: EntryId do
    if slices[s].table[e].valid & slices[s].table[e].address = address & slices[s].table[e].youngest then
      assert found = ENTRIES "two youngest pending writes of one address";
      found := e;
    end;
  end;
  return found;
end;

function free_slot(s: SliceId): 0..WINDOW;
begin
  for w: Slot do
    if !slices[s].window[w].valid then
      return w;
    end;
  end;
  return WINDOW;
end;

function free_entry(s: SliceId): 0..ENTRIES;
begin
  for e: EntryId do
    if !slices[s].table[e].valid then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- Test whether a window gate still has to read an address
function reads_pending(s: SliceId; w: Slot; address: Address): boolean;
begin
  return slices[s].window[w].valid & !slices[s].window[w].issued
    & (slices[s].window[w].wire_a = address | (slices[s].window[w].needs_b & slices[s].window[w].wire_b = address));
end;

-- Enter a gate into its window
procedure enter_gate(s: SliceId; desc: Label; opcode: Opcode; wire_a: Address; wire_b: Address; writes: boolean;
                     code: MaskCode; tag: TagId; slot: Slot);
var
  young: 0..ENTRIES;
begin
  alias gate: slices[s].window[slot] do
    undefine gate;
    gate.valid := true;
    gate.issued := false;
    gate.desc := desc;
    gate.wire_a := wire_a;
    gate.needs_b := (opcode = XOR | opcode = AND) & wire_a != wire_b;
    gate.expect_a := slices[s].newest[wire_a];

    young := youngest_entry(s, wire_a);
    if young = ENTRIES then
      gate.ready_a := slices[s].written[wire_a];
    else
      gate.ready_a := false;
      gate.link_a := young;
    end;

    if gate.needs_b then
      gate.wire_b := wire_b;
      gate.expect_b := slices[s].newest[wire_b];
      young := youngest_entry(s, wire_b);
      if young = ENTRIES then
        gate.ready_b := slices[s].written[wire_b];
      else
        gate.ready_b := false;
        gate.link_b := young;
      end;
    end;

    gate.writes := writes;
    if writes then
      for d: SliceId do
        gate.mask[d] := in_mask(code, d);
      end;
      gate.tag := tag;
    end;
  end;
end;

-- Allocate a pending write
procedure allocate_entry(s: SliceId; desc: Label; opcode: Opcode; address: Address; tag: TagId; entering: 0..WINDOW);
var
  e: 0..ENTRIES;
  young: 0..ENTRIES;
begin
  e := free_entry(s);
  assert e != ENTRIES "pending write allocated with no free entry";
  assert parking_credit[s] > 0 "pending write allocated with no parking credit";
  parking_credit[s] := parking_credit[s] - 1;
  young := youngest_entry(s, address);

  alias entry: slices[s].table[e] do
    undefine entry;
    entry.valid := true;
    entry.address := address;
    entry.tag := tag;
    entry.desc := desc;
    entry.present := opcode = INPUT;
    if opcode = INPUT then
      entry.label := desc;
    end;
    entry.youngest := true;
    entry.linked := young != ENTRIES;
    if young != ENTRIES then
      entry.link := young;
      slices[s].table[young].youngest := false;
    end;
    for w: Slot do
      entry.readers[w] := reads_pending(s, w, address)
                          & !(FAULT = 1 & slices[s].window[w].wire_a != address);
    end;
  end;

  if entering != WINDOW then
    slices[s].window[entering].own_entry := e;
  end;
end;

-- Admit a descriptor and announce it to every slice
ruleset opcode: Opcode; named: SliceId; wire_a: Address; wire_b: Address; wire_out: Address; code: MaskCode do
  rule "admit descriptor"
    next_desc <= DESCRIPTORS
    & named < WORKERS
    & (opcode = INPUT -> named = 0 & wire_a = 0 & wire_b = 0 & code != 0)
    & (opcode = NOT | opcode = OUTPUT -> wire_b = 0)
    & (opcode = OUTPUT -> wire_out = 0 & code = 0)
    & (opcode != INPUT -> window_credit[named] > 0
         & slices[named].newest[wire_a] != 0
         & ((opcode = XOR | opcode = AND) -> slices[named].newest[wire_b] != 0))
    & (code != 0 -> (exists t: TagId do !tag_busy[t] end) & forall s: SliceId do in_mask(code, s) -> parking_credit[s] > 0 end)
  ==>
  var
    desc: Label;
    slot: 0..WINDOW;
    writes: boolean;
    tag: TagId;
  begin
    desc := next_desc;
    next_desc := next_desc + 1;
    writes := code != 0;

    -- Tags are only names, so taking the lowest free one loses no case
    if writes then
      tag := TAGS - 1;
      for t: TagId do
        if !tag_busy[TAGS - 1 - t] then
          tag := TAGS - 1 - t;
        end;
      end;
      tag_busy[tag] := true;
      for s: SliceId do
        outstanding[tag][s] := in_mask(code, s);
      end;
    end;

    for s: SliceId do
      slot := WINDOW;
      if opcode != INPUT & s = named then
        slot := free_slot(s);
        assert slot != WINDOW "gate entered with no free window slot";
        window_credit[s] := window_credit[s] - 1;
        enter_gate(s, desc, opcode, wire_a, wire_b, writes, code, tag, slot);
      end;
      if writes & in_mask(code, s) then
        allocate_entry(s, desc, opcode, wire_out, tag, slot);
      end;
    end;

    for s: SliceId do
      if writes & in_mask(code, s) then
        slices[s].newest[wire_out] := desc;
      end;
    end;
  end;
end;

-- Issue a ready gate and check its reads
ruleset s: SliceId; w: Slot do
  rule "issue gate"
    slices[s].window[w].valid & !slices[s].window[w].issued
    & slices[s].window[w].ready_a & (!slices[s].window[w].needs_b | slices[s].window[w].ready_b)
  ==>
  begin
    alias gate: slices[s].window[w] do
      assert slices[s].bank[gate.wire_a] = gate.expect_a "read returns the newest older write";
      if gate.needs_b then
        assert slices[s].bank[gate.wire_b] = gate.expect_b "read returns the newest older write";
      end;
      gate.issued := true;
      for e: EntryId do
        if slices[s].table[e].valid then
          slices[s].table[e].readers[w] := false;
        end;
      end;
    end;
  end;
end;

-- Release a gate to its local write and the exchange
ruleset s: SliceId; w: Slot do
  rule "release gate"
    slices[s].window[w].valid & slices[s].window[w].issued
    & (!slices[s].window[w].writes
       | slices[s].queued < HUB_DEPTH
       | !(exists d: SliceId do d != s & slices[s].window[w].mask[d] end))
  ==>
  var
    others: SliceSet;
  begin
    alias gate: slices[s].window[w] do
      if gate.writes then
        if gate.mask[s] then
          alias entry: slices[s].table[gate.own_entry] do
            if !entry.valid | entry.tag != gate.tag | entry.present then
              error "local write to an entry that does not expect it";
            end;
            entry.present := true;
            entry.label := gate.desc;
          end;
        end;
        for d: SliceId do
          others[d] := d != s & gate.mask[d];
        end;
        if !mask_empty(others) then
          alias beat: slices[s].queue[slices[s].queued] do
            beat.tag := gate.tag;
            beat.label := gate.desc;
            beat.remaining := others;
          end;
          slices[s].queued := slices[s].queued + 1;
        end;
      end;
      undefine gate;
      gate.valid := false;
    end;
    window_credit[s] := window_credit[s] + 1;
  end;
end;

-- Grant one destination a source in round-robin order
ruleset d: SliceId do
  rule "exchange beat"
    exists s: SliceId do slices[s].queued > 0 & slices[s].queue[0].remaining[d] end
  ==>
  var
    source: 0..SLICES;
    candidate: SliceId;
    matches: EntryCount;
    e: 0..ENTRIES;
  begin
    source := SLICES;
    for step: SliceId do
      candidate := (pointer[d] + step) % SLICES;
      if source = SLICES & slices[candidate].queued > 0 & slices[candidate].queue[0].remaining[d] then
        source := candidate;
      end;
    end;
    pointer[d] := (source + 1) % SLICES;

    alias beat: slices[source].queue[0] do
      -- Park the beat in the entry of its tag
      matches := 0;
      e := ENTRIES;
      for f: EntryId do
        if slices[d].table[f].valid & slices[d].table[f].tag = beat.tag then
          matches := matches + 1;
          e := f;
        end;
      end;
      if matches != 1 then
        error "exchange beat whose tag matches no single entry";
      end;
      if slices[d].table[e].present then
        error "exchange beat for an entry that already holds its label";
      end;
      slices[d].table[e].present := true;
      slices[d].table[e].label := beat.label;

      beat.remaining[d] := false;
    end;

    -- Pop the head once every destination has taken it
    if mask_empty(slices[source].queue[0].remaining) | FAULT = 2 then
      for q: QueueIndex do
        if q + 1 < slices[source].queued then
          slices[source].queue[q] := slices[source].queue[q + 1];
        end;
      end;
      slices[source].queued := slices[source].queued - 1;
      undefine slices[source].queue[slices[source].queued];
    end;
  end;
end;

-- Land a pending write
ruleset s: SliceId; e: EntryId do
  rule "land write"
    slices[s].table[e].valid & slices[s].table[e].present & !slices[s].table[e].linked
    & forall w: Slot do !slices[s].table[e].readers[w] end
  ==>
  var
    address: Address;
    tag: TagId;
  begin
    alias entry: slices[s].table[e] do
      address := entry.address;
      tag := entry.tag;
      assert entry.label = entry.desc "landing label is its writer's";
      assert slices[s].last_landed[address] < entry.desc "writes of one address land in descriptor order";
      for w: Slot do
        if reads_pending(s, w, address) then
          assert slices[s].window[w].desc > entry.desc "write lands before an older read of its address";
        end;
      end;

      slices[s].bank[address] := entry.label;
      slices[s].written[address] := true;
      slices[s].last_landed[address] := entry.desc;
    end;

    for f: EntryId do
      if slices[s].table[f].valid & slices[s].table[f].linked then
        if slices[s].table[f].link = e then
          slices[s].table[f].linked := false;
          undefine slices[s].table[f].link;
        end;
      end;
    end;
    for w: Slot do
      alias gate: slices[s].window[w] do
        if gate.valid & !gate.issued then
          if !gate.ready_a then
            if gate.link_a = e then
              gate.ready_a := true;
              undefine gate.link_a;
            end;
          end;
          if gate.needs_b then
            if !gate.ready_b then
              if gate.link_b = e then
                gate.ready_b := true;
                undefine gate.link_b;
              end;
            end;
          end;
        end;
      end;
    end;

    undefine slices[s].table[e];
    slices[s].table[e].valid := false;

    -- Report the landing and return the tag
    if !tag_busy[tag] | !outstanding[tag][s] then
      error "landing report for a tag with no pending write in that slice";
    end;
    outstanding[tag][s] := false;
    if mask_empty(outstanding[tag]) then
      tag_busy[tag] := false;
    end;
    parking_credit[s] := parking_credit[s] + 1;
  end;
end;

-- Start again once every descriptor has drained, so that only an unfinished run can stop
rule "drained, start again"
  drained()
==>
begin
  for s: SliceId do
    assert window_credit[s] = WINDOW "window credit leaked";
    assert parking_credit[s] = ENTRIES "parking credit leaked";
  end;
  for t: TagId do
    assert !tag_busy[t] "write tag leaked";
  end;
  reset_all();
end;

startstate "reset"
begin
  reset_all();
end;

-- Ownership and links
invariant "credits match the free slots and entries"
  forall s: SliceId do
    parking_credit[s] + entries_used(s) = ENTRIES & window_credit[s] + slots_used(s) = WINDOW
  end;

invariant "every busy tag names one pending write in each slice it waits for"
  forall t: TagId do
    (tag_busy[t] = !mask_empty(outstanding[t]))
    & forall s: SliceId do
        outstanding[t][s] = exists e: EntryId do slices[s].table[e].valid & slices[s].table[e].tag = t end
      end
  end;

invariant "no tag held twice in a slice"
  forall s: SliceId do forall e: EntryId do forall f: EntryId do
    (e != f & slices[s].table[e].valid & slices[s].table[f].valid) -> slices[s].table[e].tag != slices[s].table[f].tag
  end end end;

invariant "links point to an older pending write of the same address"
  forall s: SliceId do forall e: EntryId do
    (slices[s].table[e].valid & slices[s].table[e].linked)
    -> (slices[s].table[slices[s].table[e].link].valid
        & slices[s].table[slices[s].table[e].link].address = slices[s].table[e].address
        & slices[s].table[slices[s].table[e].link].desc < slices[s].table[e].desc)
  end end;

invariant "one youngest pending write per address"
  forall s: SliceId do forall a: Address do
    (exists e: EntryId do slices[s].table[e].valid & slices[s].table[e].address = a end)
    -> (exists e: EntryId do slices[s].table[e].valid & slices[s].table[e].address = a & slices[s].table[e].youngest
          & forall f: EntryId do
              (slices[s].table[f].valid & slices[s].table[f].address = a) -> slices[s].table[f].desc <= slices[s].table[e].desc
            end
        end)
  end end;

invariant "queued beats are awaited by their destinations"
  forall s: SliceId do forall q: QueueIndex do
    q < slices[s].queued
    -> (tag_busy[slices[s].queue[q].tag]
        & forall d: SliceId do
            slices[s].queue[q].remaining[d]
            -> (d != s & outstanding[slices[s].queue[q].tag][d])
          end)
  end end;

invariant "the oldest descriptor can always move"
  oldest_can_move();

-- Cases to reach, the hub's only with three slices or more
cover "a label parks behind an older write of its address"
  exists s: SliceId do exists e: EntryId do
    slices[s].table[e].valid & slices[s].table[e].present & slices[s].table[e].linked
  end end;

cover "a write waits for an older read of its address"
  exists s: SliceId do exists e: EntryId do
    slices[s].table[e].valid & exists w: Slot do slices[s].table[e].readers[w] end
  end end;

cover "a multicast beat holds the head of its source after one destination took it"
  SLICES < 3
  | exists s: SliceId do
      slices[s].queued > 0
      & (exists d: SliceId do outstanding[slices[s].queue[0].tag][d] & d != s & !slices[s].queue[0].remaining[d] end)
      & (exists d: SliceId do slices[s].queue[0].remaining[d] end)
    end;

cover "two sources hold beats for one destination"
  SLICES < 3
  | exists d: SliceId do exists s: SliceId do exists r: SliceId do
      s < r & slices[s].queued > 0 & slices[r].queued > 0
      & slices[s].queue[0].remaining[d] & slices[r].queue[0].remaining[d]
    end end end;
