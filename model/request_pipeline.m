-- Request pipeline, port-side frame copy and payload ports, cycle by cycle

const
  DEPTH: 2;
  REGION: 1;
  SEQUENCES: 8;

  -- Ordering rules. Setting one to false brings back its counterexample.
  REQUEST_WAITS_FOR_ACCESSES: true;
  REQUEST_WAITS_FOR_BANKS: true;
  ACCESS_WAITS_FOR_ITS_FRAME: true;
  RESTORE_TAG_IS_SEQUENCE: true;

type
  level_t: 0..DEPTH;
  frame_level_t: 1..DEPTH;
  block_t: 0..DEPTH-1;
  size_t: 0..1;
  slot_t: 0..REGION-1;
  sequence_t: 0..SEQUENCES-1;
  bit_t: 0..1;
  operation_t: enum { IDLE, PUSH_EMPTY, PUSH_BLOCK, POP };

  -- A word holds the level of the frame that wrote it and which instance of
  -- a frame at that level it was, so that a word of the wrong frame, or one
  -- never written, is caught.
  word_t: record
    level: frame_level_t;
    instance: bit_t;
  end;

  -- The frame that an access was accepted against. A read is checked when
  -- its word had been written and no write of the frame was in flight.
  target_t: record
    out_of_range: boolean;
    level: frame_level_t;
    instance: bit_t;
    checked: boolean;
  end;

  request_t: record
    valid: boolean;
    operation: operation_t;
  end;

  access_t: record
    valid: boolean;
    generation: sequence_t;
    slot: slot_t;
    out_of_range: boolean;
    target: target_t;
  end;

  record_t: record
    base: block_t;
    size: size_t;
  end;

  -- Link-table read, tagged with the sequence number (or depth) that asked
  table_read_t: record
    valid: boolean;
    level: frame_level_t;
    contents: record_t;
    tag: sequence_t;
  end;

  copy_update_t: record
    valid: boolean;
    base: block_t;
    size: size_t;
    base_valid: boolean;
    sequence: sequence_t;
  end;

var
  -- request stages: accepted and decoded, then checked and acted on
  decode_stage: request_t;
  act_stage: request_t;
  accepted: sequence_t;

  -- stack table entry of the wave
  depth: level_t;
  top: level_t;
  base: block_t;
  size: size_t;
  base_valid: boolean;
  sequence: sequence_t;
  mark: level_t;
  filling: boolean;

  -- frame-link table and the two-cycle read
  link_table: array[frame_level_t] of record_t;
  table_read: table_read_t;
  table_data: table_read_t;

  -- copy of the top frame beside the ports, and its update on the way
  port_base: block_t;
  port_size: size_t;
  port_base_valid: boolean;
  port_sequence: sequence_t;
  copy_update: copy_update_t;

  -- status of the wave's accesses, registered beside the request stages
  status_present: boolean;
  status_busy: boolean;
  status_sequence: sequence_t;

  -- one read port and one write port: port register, then bank register
  read_port: access_t;
  read_bank: access_t;
  write_port: access_t;
  write_bank: access_t;

  -- arena by region slot, and the L1's copy of spilled blocks
  arena: array[slot_t] of word_t;
  l1: array[block_t] of word_t;

  -- spill/fill engine: one block in staging, or one fill read outstanding
  spill_valid: boolean;
  spill_block: block_t;
  spill_word: word_t;
  fill_valid: boolean;

  -- the frames as the ports and the dispatcher see them, in acceptance order
  ghost_depth: level_t;
  ghost_size: array[frame_level_t] of size_t;
  ghost_instance: array[frame_level_t] of bit_t;
  ghost_written: array[frame_level_t] of boolean;

  -- set when the inputs go quiet, to check that the wave then settles
  quiet: boolean;

function slot_of(b: block_t): slot_t;
begin
  return b % REGION;
end;

function next_sequence(s: sequence_t): sequence_t;
begin
  return (s + 1) % SEQUENCES;
end;

procedure clear_access(var a: access_t);
begin
  a.valid := false;
  undefine a.generation;
  undefine a.slot;
  undefine a.out_of_range;
  undefine a.target;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.operation;
end;

procedure clear_table_read(var t: table_read_t);
begin
  t.valid := false;
  undefine t.level;
  undefine t.contents;
  undefine t.tag;
end;

procedure clear_copy_update();
begin
  copy_update.valid := false;
  undefine copy_update.base;
  undefine copy_update.size;
  undefine copy_update.base_valid;
  undefine copy_update.sequence;
end;

procedure send_copy(valid_base: boolean);
begin
  clear_copy_update();
  copy_update.valid := true;
  copy_update.base_valid := valid_base;
  copy_update.sequence := sequence;
  if valid_base then
    copy_update.base := base;
    copy_update.size := size;
  end;
end;

-- The ghost frame that an access accepted now acts on
function ghost_target(): target_t;
var t: target_t;
begin
  undefine t;
  t.out_of_range := ghost_depth = 0;
  if ghost_depth > 0 then
    t.out_of_range := ghost_size[ghost_depth] = 0;
  end;
  if !t.out_of_range then
    t.level := ghost_depth;
    t.instance := ghost_instance[ghost_depth];
  end;
  return t;
end;

function same_frame(a: target_t; b: target_t): boolean;
begin
  return !a.out_of_range & !b.out_of_range & a.level = b.level & a.instance = b.instance;
end;

function write_targets(t: target_t): boolean;
begin
  return (write_port.valid & same_frame(write_port.target, t))
       | (write_bank.valid & same_frame(write_bank.target, t));
end;

procedure check_read(a: access_t);
var w: word_t;
begin
  if a.target.out_of_range then
    assert a.out_of_range "read past the frame returns data";
  else
    assert !a.out_of_range "read inside the frame returns an error";
    if a.target.checked then
      w := arena[a.slot];
      assert !isundefined(w.level) "read returns a word that no frame wrote";
      assert w.level = a.target.level & w.instance = a.target.instance
        "read returns a word of another frame";
    end;
  end;
end;

procedure check_write(a: access_t);
begin
  if a.target.out_of_range then
    assert a.out_of_range "write past the frame is not dropped";
  else
    assert !a.out_of_range "write inside the frame is dropped";
  end;
end;

-- The port register looks up the copy beside the ports. An access waits
-- until the copy shows the frame that it was accepted against.
function may_take_address(a: access_t): boolean;
begin
  if ACCESS_WAITS_FOR_ITS_FRAME then
    return port_base_valid & port_sequence = a.generation;
  else
    return port_base_valid;
  end;
end;

procedure take_address(var a: access_t);
begin
  a.out_of_range := port_size = 0;
  if port_size = 1 then
    a.slot := slot_of(port_base);
  end;
end;

-- Frame requests wait for the wave's earlier accesses (see the specification,
-- Order of accesses and requests).
function accesses_settled(): boolean;
begin
  if REQUEST_WAITS_FOR_ACCESSES then
    return !status_present | (status_sequence = sequence & !status_busy);
  else
    return true;
  end;
end;

function request_fails(op: operation_t): boolean;
begin
  switch op
  case PUSH_EMPTY: return depth = DEPTH;
  case PUSH_BLOCK: return depth = DEPTH | top = DEPTH;
  case POP: return depth = 0;
  else return false;
  end;
end;

function push_size(op: operation_t): size_t;
begin
  if op = PUSH_BLOCK then
    return 1;
  end;
  return 0;
end;

function ghost_top(): level_t;
var t: level_t;
begin
  t := 0;
  for l: frame_level_t do
    if l <= ghost_depth then
      t := t + ghost_size[l];
    end;
  end;
  return t;
end;

procedure ghost_request(op: operation_t);
begin
  if op = PUSH_EMPTY | op = PUSH_BLOCK then
    if !(ghost_depth = DEPTH) & !(op = PUSH_BLOCK & ghost_top() = DEPTH) then
      ghost_depth := ghost_depth + 1;
      ghost_size[ghost_depth] := push_size(op);
      ghost_instance[ghost_depth] := 1 - ghost_instance[ghost_depth];
      ghost_written[ghost_depth] := false;
    end;
  elsif op = POP & ghost_depth > 0 then
    undefine ghost_written[ghost_depth];
    undefine ghost_size[ghost_depth];
    ghost_depth := ghost_depth - 1;
  end;
end;

-- Only differences between sequence numbers matter, so every one of them is
-- counted from the accepted count. This keeps states that differ only by a
-- rotation of all sequence numbers apart from each other.
procedure rebase(var s: sequence_t; offset: sequence_t);
begin
  if !isundefined(s) then
    s := (s + SEQUENCES - offset) % SEQUENCES;
  end;
end;

procedure rebase_sequences();
var offset: sequence_t;
begin
  offset := accepted;
  rebase(accepted, offset);
  rebase(sequence, offset);
  rebase(port_sequence, offset);
  rebase(status_sequence, offset);
  rebase(copy_update.sequence, offset);
  rebase(read_port.generation, offset);
  rebase(write_port.generation, offset);
  if RESTORE_TAG_IS_SEQUENCE then
    rebase(table_read.tag, offset);
    rebase(table_data.tag, offset);
  end;
end;

-- The act stage

function act_ready(): boolean;
var op: operation_t;
begin
  if !act_stage.valid then
    return false;
  end;
  op := act_stage.operation;
  if !accesses_settled() | filling then
    return false;
  end;
  if request_fails(op) then
    return base_valid;
  end;
  switch op
  case PUSH_EMPTY, PUSH_BLOCK:
    return top + push_size(op) <= mark + REGION;
  case POP:
    return base_valid & !spill_valid;
  else
    return false;
  end;
end;

-- A push that needs room starts a spill of the deepest resident block.
function push_needs_spill(): boolean;
var op: operation_t;
begin
  if !act_stage.valid | spill_valid | fill_valid | filling | !accesses_settled() then
    return false;
  end;
  op := act_stage.operation;
  return (op = PUSH_EMPTY | op = PUSH_BLOCK) & !request_fails(op)
       & top + push_size(op) > mark + REGION;
end;

function background_spill_allowed(): boolean;
begin
  return depth > 0 & base_valid & !filling & !spill_valid & !fill_valid & mark < base;
end;

function restore_matches(t: table_read_t): boolean;
begin
  if RESTORE_TAG_IS_SEQUENCE then
    return t.tag = sequence;
  else
    return t.tag = depth;
  end;
end;

-- The port register takes its address from the copy and moves to the bank
-- stage, where it waits until its bank is free.
function port_moves(a: access_t; bank: access_t; stalled: boolean): boolean;
begin
  return a.valid & may_take_address(a) & (!bank.valid | !stalled);
end;

function request_ready(): boolean;
begin
  return !decode_stage.valid | !act_stage.valid | act_ready();
end;

procedure act(op: operation_t);
var s: size_t;
begin
  sequence := next_sequence(sequence);
  if request_fails(op) then
    send_copy(base_valid);
  elsif op = POP then
    top := base;
    depth := depth - 1;
    if depth > 0 then
      base_valid := false;
      undefine base;
      undefine size;
      table_read.valid := true;
      table_read.level := depth;
      if RESTORE_TAG_IS_SEQUENCE then
        table_read.tag := sequence;
      else
        table_read.tag := depth;
      end;
      send_copy(false);
    else
      base := 0;
      size := 0;
      send_copy(true);
    end;
  else
    s := push_size(op);
    link_table[depth + 1].base := top;
    link_table[depth + 1].size := s;
    depth := depth + 1;
    base := top;
    size := s;
    top := top + s;
    base_valid := true;
    send_copy(true);
  end;
end;

startstate "reset"
begin
  clear_request(decode_stage);
  clear_request(act_stage);
  accepted := 0;

  depth := 0;
  top := 0;
  base := 0;
  size := 0;
  base_valid := true;
  sequence := 0;
  mark := 0;
  filling := false;

  undefine link_table;
  clear_table_read(table_read);
  clear_table_read(table_data);

  port_base := 0;
  port_size := 0;
  port_base_valid := true;
  port_sequence := 0;
  clear_copy_update();

  status_present := false;
  status_busy := false;
  status_sequence := 0;

  clear_access(read_port);
  clear_access(read_bank);
  clear_access(write_port);
  clear_access(write_bank);

  undefine arena;
  undefine l1;
  spill_valid := false;
  undefine spill_block;
  undefine spill_word;
  fill_valid := false;

  ghost_depth := 0;
  undefine ghost_size;
  for l: frame_level_t do
    ghost_instance[l] := 0;
  end;
  undefine ghost_written;
  quiet := false;
end;

-- One core_clk edge. The inputs are the request, a read, a write, which port
-- loses its bank this cycle (0 none, 1 the read port, 2 the write port),
-- whether the L1 takes the spill write or returns the fill data, and whether
-- background spill may start.

ruleset request: operation_t; read: boolean; write: boolean; stall: 0..2;
        l1_acts: boolean; background: boolean do
rule "cycle"
  (request = IDLE | request_ready())
  & (!read | !read_port.valid | port_moves(read_port, read_bank, stall = 1))
  & (!write | !write_port.valid | port_moves(write_port, write_bank, stall = 2))
  & (!background | background_spill_allowed())
  & (!l1_acts | spill_valid | fill_valid)
  & (!quiet | (request = IDLE & !read & !write & stall = 0 & !background
               & l1_acts = (spill_valid | fill_valid)))
==>
var
  present_now: boolean;
  moves_read: boolean;
  moves_write: boolean;
  busy_now: boolean;
  sequence_now: sequence_t;
  acts: boolean;
  op: operation_t;
  update: copy_update_t;
  data_now: table_read_t;
  read_now: table_read_t;
  target: target_t;
  w: word_t;
begin
  -- status of this cycle, registered at the edge
  present_now := read_port.valid | write_port.valid;
  busy_now := (read_port.valid & read_port.generation = port_sequence)
            | (write_port.valid & write_port.generation = port_sequence);
  if REQUEST_WAITS_FOR_BANKS then
    present_now := present_now | read_bank.valid | write_bank.valid;
    busy_now := busy_now | read_bank.valid | write_bank.valid;
  end;
  sequence_now := port_sequence;
  update := copy_update;
  clear_copy_update();
  data_now := table_data;
  read_now := table_read;
  clear_table_read(table_read);
  clear_table_read(table_data);

  -- SRAM operations of the bank stage, unless the bank is taken
  moves_read := port_moves(read_port, read_bank, stall = 1);
  moves_write := port_moves(write_port, write_bank, stall = 2);
  if read_bank.valid & stall != 1 then
    check_read(read_bank);
    clear_access(read_bank);
  end;
  if write_bank.valid & stall != 2 then
    check_write(write_bank);
    if !write_bank.out_of_range then
      w.level := write_bank.target.level;
      w.instance := write_bank.target.instance;
      arena[write_bank.slot] := w;
    end;
    clear_access(write_bank);
  end;

  -- the L1 takes the staged block, or returns the fill data
  if l1_acts & spill_valid then
    l1[spill_block] := spill_word;
    mark := mark + 1;
    spill_valid := false;
    undefine spill_block;
    undefine spill_word;
  elsif l1_acts & fill_valid then
    arena[slot_of(mark - 1)] := l1[mark - 1];
    mark := mark - 1;
    fill_valid := false;
    if mark = base then
      filling := false;
      base_valid := true;
      send_copy(true);
    end;
  end;

  -- port registers take their address from the copy
  if moves_read then
    read_bank := read_port;
    undefine read_bank.generation;
    take_address(read_bank);
    clear_access(read_port);
  end;
  if moves_write then
    write_bank := write_port;
    undefine write_bank.generation;
    take_address(write_bank);
    clear_access(write_port);
  end;

  -- new accesses act on the frame that was on top before this cycle's request
  target := ghost_target();
  if write then
    write_port.valid := true;
    write_port.generation := accepted;
    write_port.target := target;
  end;
  if read then
    read_port.valid := true;
    read_port.generation := accepted;
    read_port.target := target;
    if !target.out_of_range then
      read_port.target.checked := ghost_written[target.level] & !write_targets(target);
    end;
  end;
  if write & !target.out_of_range then
    ghost_written[target.level] := true;
  end;

  -- the link-table SRAM reads the record addressed a cycle earlier
  if read_now.valid then
    table_data := read_now;
    table_data.contents := link_table[read_now.level];
  end;

  -- act stage
  acts := act_ready();
  if acts then
    op := act_stage.operation;
    act(op);
  elsif push_needs_spill() then
    spill_block := mark;
    spill_word := arena[slot_of(mark)];
    spill_valid := true;
  elsif background then
    spill_block := mark;
    spill_word := arena[slot_of(mark)];
    spill_valid := true;
  end;

  -- the record is restored unless a request of the wave has acted since
  if data_now.valid & !acts & restore_matches(data_now) then
    base := data_now.contents.base;
    size := data_now.contents.size;
    if base < mark then
      filling := true;
    else
      base_valid := true;
      send_copy(true);
    end;
  end;

  -- the fill engine asks for the next block
  if filling & !fill_valid & !spill_valid then
    fill_valid := true;
  end;

  -- the ports see the copy sent a cycle earlier
  if update.valid then
    port_base_valid := update.base_valid;
    port_sequence := update.sequence;
    if update.base_valid then
      port_base := update.base;
      port_size := update.size;
    else
      undefine port_base;
      undefine port_size;
    end;
  end;

  -- request stages
  if request != IDLE then
    ghost_request(request);
    accepted := next_sequence(accepted);
  end;
  if !act_stage.valid | acts then
    act_stage := decode_stage;
    clear_request(decode_stage);
  end;
  if request != IDLE then
    decode_stage.valid := true;
    decode_stage.operation := request;
  end;

  status_present := present_now;
  status_busy := busy_now;
  status_sequence := sequence_now;
  rebase_sequences();
end;
end;

-- Checks

invariant "resident blocks fit the region"
  top <= mark + REGION;

invariant "spill mark below the top"
  mark <= top;

-- A push that makes room may spill the old top frame, but only while it
-- holds the act stage, when later accesses wait for it.
invariant "top frame resident while the ports may use it"
  (base_valid & !filling & depth > 0 & !act_stage.valid) -> (size = 0 | base >= mark);

invariant "stack table and ghost agree when the wave is idle"
  (!decode_stage.valid & !act_stage.valid) -> depth = ghost_depth;

function settled(): boolean;
begin
  return !decode_stage.valid & !act_stage.valid & !table_read.valid & !table_data.valid
       & !copy_update.valid & !read_port.valid & !read_bank.valid & !write_port.valid
       & !write_bank.valid & !spill_valid & !fill_valid & !filling & base_valid
       & status_sequence = sequence & !status_present;
end;

-- Deadlock check. From any state the inputs may go quiet, with the L1
-- answering at once and no bank lost. Every cycle must then change the state
-- until the wave has settled, or the run stops on a stuttering state.

rule "inputs go quiet"
  !quiet & !settled()
==>
begin
  quiet := true;
end;

rule "wave has settled"
  quiet & settled()
==>
begin
  quiet := false;
end;
