-- Spill/fill link between the allocator's engine and an in-order L1, one wave

const
  BLOCKS: 4;
  REGION: 2;
  RECORDS: 2;
  L1_QUEUE: 2;

  -- Ordering rules. Setting one to false brings back its counterexample.
  BG_SPILL_SKIPS_TOP: true;
  SPILL_WAITS_FOR_WRITES: true;
  POP_WAITS_FOR_SPILL: true;
  L1_DISCARDS_ON_RESET: true;

type
  count_t: 0..BLOCKS;
  block_t: 0..BLOCKS-1;
  size_t: 1..REGION;
  slot_t: 0..REGION-1;
  record_slot_t: 0..RECORDS-1;
  value_t: 0..1;
  line_kind_t: enum { BLOCK_LINE, RECORD_LINE };
  queue_index_t: 0..L1_QUEUE-1;
  queue_count_t: 0..L1_QUEUE;

  line_t: record
    kind: line_kind_t;
    index: block_t;
  end;

  -- A block line carries a word value, a record line the frame's base.
  message_t: record
    valid: boolean;
    write: boolean;
    line: line_t;
    data: count_t;
  end;

  l1_read_t: record
    line: line_t;
    data: count_t;
  end;

var
  -- stack table entry
  depth: count_t;
  top: count_t;
  base: count_t;
  mark: count_t;
  records_low: count_t;
  busy_record: boolean;
  busy_fill: boolean;

  -- a push held in the request stage until there is room
  push_waiting: boolean;
  push_size: size_t;

  -- arena by region slot, and the frame-link table
  arena: array[slot_t] of value_t;
  record_table: array[record_slot_t] of count_t;

  -- one payload write accepted and not yet in its bank
  write_valid: boolean;
  write_block: block_t;
  write_data: value_t;

  -- spill staging, fill progress and the link request register
  staged_valid: boolean;
  staged_block: block_t;
  staged_data: value_t;
  fill_next: count_t;
  link: message_t;

  -- reads issued by the engine, oldest first
  engine_reads: array[queue_index_t] of line_t;
  engine_count: queue_count_t;

  -- the L1: its lines, the reads it holds and its response register
  l1_block: array[block_t] of value_t;
  l1_record: array[block_t] of count_t;
  l1_reads: array[queue_index_t] of l1_read_t;
  l1_count: queue_count_t;
  response: message_t;

  -- what the ports and the dispatcher were promised
  expect_block: array[block_t] of value_t;
  expect_base: array[block_t] of count_t;

function slot(b: block_t): slot_t;
begin
  return b % REGION;
end;

function record_slot(level: count_t): record_slot_t;
begin
  return (level - 1) % RECORDS;
end;

function block_spill_pending(): boolean;
begin
  return staged_valid | (link.valid & link.write & link.line.kind = BLOCK_LINE);
end;

function record_spill_pending(): boolean;
begin
  return link.valid & link.write & link.line.kind = RECORD_LINE;
end;

-- the next block to read for a spill, past those already on their way
function spill_next(): count_t;
var n: count_t;
begin
  n := mark;
  if staged_valid then
    n := n + 1;
  end;
  if link.valid & link.write & link.line.kind = BLOCK_LINE then
    n := n + 1;
  end;
  return n;
end;

function frame_ready(): boolean;
begin
  return depth > 0 & !busy_record & !busy_fill & !push_waiting;
end;

procedure clear_message(var m: message_t);
begin
  m.valid := false;
  undefine m.write;
  undefine m.line;
  undefine m.data;
end;

procedure clear_write();
begin
  write_valid := false;
  undefine write_block;
  undefine write_data;
end;

procedure clear_staging();
begin
  staged_valid := false;
  undefine staged_block;
  undefine staged_data;
end;

procedure issue_read(kind: line_kind_t; index: block_t);
begin
  assert engine_count < L1_QUEUE "more reads outstanding than the engine tracks";
  link.valid := true;
  link.write := false;
  link.line.kind := kind;
  link.line.index := index;
  undefine link.data;
  engine_reads[engine_count].kind := kind;
  engine_reads[engine_count].index := index;
  engine_count := engine_count + 1;
end;

-- The caller's base is known: fill its spilled blocks, if any.
procedure decide_fill();
begin
  if base < mark then
    busy_fill := true;
    fill_next := mark;
  end;
end;

procedure empty_stack();
begin
  depth := 0;
  top := 0;
  base := 0;
  mark := 0;
  records_low := 0;
  busy_record := false;
  busy_fill := false;
  undefine fill_next;
  push_waiting := false;
  undefine push_size;
  clear_write();
  clear_staging();
  clear_message(link);
  undefine engine_reads;
  engine_count := 0;
  undefine expect_block;
  undefine expect_base;
end;

startstate "reset"
begin
  empty_stack();

  -- the SRAMs power up holding some value, taken as 0
  for s: slot_t do
    arena[s] := 0;
  end;
  for r: record_slot_t do
    record_table[r] := 0;
  end;

  undefine l1_block;
  undefine l1_record;
  undefine l1_reads;
  l1_count := 0;
  clear_message(response);
end;

-- Frame requests

ruleset s: size_t do
rule "push accepted"
  top + s <= BLOCKS & !push_waiting & !busy_record & !busy_fill
==>
begin
  push_waiting := true;
  push_size := s;
end;
end;

-- The push acts once earlier writes are in their banks and the L1 has taken
-- enough blocks and records to make room.
rule "push acts"
  push_waiting & !write_valid
  & top + push_size <= mark + REGION & depth < records_low + RECORDS
==>
begin
  depth := depth + 1;
  record_table[record_slot(depth)] := top;
  expect_base[depth - 1] := top;
  base := top;
  top := top + push_size;
  for b: block_t do
    if b >= base & b < top then
      undefine expect_block[b];
    end;
  end;
  push_waiting := false;
  undefine push_size;
end;

rule "pop"
  frame_ready() & !write_valid
  & (!POP_WAITS_FOR_SPILL | !block_spill_pending())
==>
begin
  for b: block_t do
    if b >= base & b < top then
      undefine expect_block[b];
    end;
  end;
  undefine expect_base[depth - 1];
  top := base;
  depth := depth - 1;
  if depth = 0 then
    base := 0;
  elsif depth <= records_low then
    busy_record := true;
    undefine base;
  else
    base := record_table[record_slot(depth)];
    assert base = expect_base[depth - 1] "caller record on chip is wrong";
    decide_fill();
  end;
end;

-- Payload accesses to the top frame

ruleset b: block_t; d: value_t do
rule "write accepted"
  frame_ready() & !write_valid & b >= base & b < top
==>
begin
  write_valid := true;
  write_block := b;
  write_data := d;
  expect_block[b] := d;
end;
end;

rule "write reaches its bank"
  write_valid
==>
begin
  arena[slot(write_block)] := write_data;
  clear_write();
end;

ruleset b: block_t do
rule "read of the top frame"
  frame_ready() & !write_valid & b >= base & b < top & !isundefined(expect_block[b])
==>
begin
  assert b >= mark "top frame read while its block is in the L1";
  assert arena[slot(b)] = expect_block[b] "read does not return the last word written";
end;
end;

-- Spill. The read into staging and the offer to the L1 are separate steps
-- here, which also covers the bypass, where they fall in one cycle.

rule "spill read for a push"
  push_waiting & top + push_size > spill_next() + REGION & !staged_valid
  & (!SPILL_WAITS_FOR_WRITES | !write_valid)
==>
begin
  staged_block := spill_next();
  staged_data := arena[slot(staged_block)];
  staged_valid := true;
end;

rule "background spill read"
  depth > 0 & !push_waiting & !busy_record & !busy_fill & !staged_valid
  & spill_next() < top
  & (!BG_SPILL_SKIPS_TOP | spill_next() < base)
  & (!SPILL_WAITS_FOR_WRITES | !write_valid)
==>
begin
  staged_block := spill_next();
  staged_data := arena[slot(staged_block)];
  staged_valid := true;
end;

rule "staged block offered to the L1"
  staged_valid & !link.valid
==>
begin
  link.valid := true;
  link.write := true;
  link.line.kind := BLOCK_LINE;
  link.line.index := staged_block;
  link.data := staged_data;
  clear_staging();
end;

rule "record spill for a push"
  push_waiting & depth >= records_low + RECORDS & !record_spill_pending() & !link.valid
==>
begin
  link.valid := true;
  link.write := true;
  link.line.kind := RECORD_LINE;
  link.line.index := records_low;
  link.data := record_table[record_slot(records_low + 1)];
end;

-- Record fill and block fill

rule "record read issued"
  busy_record & !link.valid & engine_count = 0
==>
begin
  issue_read(RECORD_LINE, depth - 1);
end;

rule "fill read issued"
  busy_fill & !busy_record & !link.valid & fill_next > base & engine_count < L1_QUEUE
==>
begin
  fill_next := fill_next - 1;
  issue_read(BLOCK_LINE, fill_next);
end;

-- The L1. A write takes effect when it is accepted, and a read returns what
-- the line held when the read was accepted.

rule "L1 accepts a write"
  link.valid & link.write
==>
begin
  if link.line.kind = BLOCK_LINE then
    assert link.line.index = mark "spill write out of order";
    l1_block[link.line.index] := link.data;
    mark := mark + 1;
  else
    assert link.line.index = records_low "record spill out of order";
    l1_record[link.line.index] := link.data;
    records_low := records_low + 1;
  end;
  clear_message(link);
end;

rule "L1 accepts a read"
  link.valid & !link.write & l1_count < L1_QUEUE
==>
begin
  l1_reads[l1_count].line := link.line;
  if link.line.kind = BLOCK_LINE then
    assert !isundefined(l1_block[link.line.index]) "fill of a line that was never spilled";
    l1_reads[l1_count].data := l1_block[link.line.index];
  else
    assert !isundefined(l1_record[link.line.index]) "record fill of a line that was never spilled";
    l1_reads[l1_count].data := l1_record[link.line.index];
  end;
  l1_count := l1_count + 1;
  clear_message(link);
end;

rule "L1 answers its oldest read"
  l1_count > 0 & !response.valid
==>
begin
  response.valid := true;
  response.write := false;
  response.line := l1_reads[0].line;
  response.data := l1_reads[0].data;
  for i: queue_index_t do
    if i + 1 < l1_count then
      l1_reads[i] := l1_reads[i + 1];
    end;
  end;
  l1_count := l1_count - 1;
  undefine l1_reads[l1_count];
end;

-- The link carries no address back, so the engine pairs each response with
-- its own oldest read. response.line is only the model's record of it.

rule "engine takes read data"
  response.valid
==>
var l: line_t;
begin
  assert engine_count > 0 "read data with no read outstanding";
  l := engine_reads[0];
  for i: queue_index_t do
    if i + 1 < engine_count then
      engine_reads[i] := engine_reads[i + 1];
    end;
  end;
  engine_count := engine_count - 1;
  undefine engine_reads[engine_count];
  assert response.line.kind = l.kind & response.line.index = l.index "data of another line";

  if l.kind = BLOCK_LINE then
    assert busy_fill & l.index + 1 = mark "block data that no fill expects";
    arena[slot(l.index)] := response.data;
    mark := mark - 1;
    if mark = base then
      busy_fill := false;
      undefine fill_next;
    end;
  else
    assert busy_record & l.index + 1 = depth "record data that no pop expects";
    assert response.data = expect_base[l.index] "record restored with the wrong base";
    record_table[record_slot(depth)] := response.data;
    records_low := records_low - 1;
    busy_record := false;
    base := response.data;
    decide_fill();
  end;
  clear_message(response);
end;

-- Core reset. The stack empties and every transfer in progress is lost. The
-- arena, the record table and the L1's lines keep their contents.

rule "core reset"
  depth > 0 | push_waiting | l1_count > 0 | response.valid
==>
begin
  empty_stack();
  if L1_DISCARDS_ON_RESET then
    undefine l1_reads;
    l1_count := 0;
    clear_message(response);
  end;
end;

-- Checks

invariant "resident blocks fit the region"
  top <= mark + REGION;

invariant "records on chip fit the table"
  depth <= records_low + RECORDS;

invariant "spill mark within the stack"
  mark <= top & records_low <= depth & spill_next() <= top;

invariant "top frame resident when the ports may use it"
  frame_ready() -> base >= mark;

invariant "spilled blocks and records are in the L1"
  forall b: block_t do
    (b < mark -> !isundefined(l1_block[b])) & (b < records_low -> !isundefined(l1_record[b]))
  end;

liveness "engine drains"
  !link.valid & !staged_valid & engine_count = 0 & l1_count = 0 & !response.valid
  & !busy_fill & !busy_record & !write_valid & !push_waiting;
