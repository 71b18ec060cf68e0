// Transaction-level reference model of the payload frame allocator
`timescale 1ns/1ps

package pfa_ref_pkg;

  localparam int WAVES = 64;
  localparam int MAX_FRAME_WORDS = 128;
  localparam int MAX_FRAMES = 255;
  localparam int MAX_TOP = 65535;
  localparam int BLOCK_WORDS = 8;
  localparam int ON_CHIP_RECORDS = 8;
  localparam int PORTS = 8;
  localparam longint RECORD_AREA = 64'h80000;
  localparam longint WAVE_AREA = 64'h84000;
  localparam longint ADDRESS_MASK = (64'd1 << 40) - 1;

  // A write has reached its bank once the ports have moved in this many
  // cycles since it could move. The order rules bound no write, and random
  // traffic with spills has held one for more than 40 cycles.
  localparam int SETTLE_CYCLES = 128;
  localparam longint HISTORY_CYCLES = 2048;

  // A request takes effect some cycles after the block could apply it, and
  // spills already under way may still go out for the state before. L1
  // back-pressure has paused such a run of spills for more than 20 cycles.
  localparam longint LAG_CYCLES = 64;

  // Drops of different sources pass pipelines of different lengths before
  // they reach ERROR_INFO, so any drop this close to the last one may be
  // the one that it shows.
  localparam longint ERROR_INFO_WINDOW = 16;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_GEOMETRY = 12'h004;
  localparam bit [11:0] REG_CONTROL = 12'h008;
  localparam bit [11:0] REG_WATERMARK = 12'h00C;
  localparam bit [11:0] REG_SPILL_BASE_LO = 12'h010;
  localparam bit [11:0] REG_SPILL_BASE_HI = 12'h014;
  localparam bit [11:0] REG_SPILL_STRIDE = 12'h018;
  localparam bit [11:0] REG_STATUS = 12'h01C;
  localparam bit [11:0] REG_ERROR_STATUS = 12'h020;
  localparam bit [11:0] REG_ERROR_INFO = 12'h024;
  localparam bit [11:0] REG_PUSH_COUNT = 12'h030;
  localparam bit [11:0] REG_POP_COUNT = 12'h034;
  localparam bit [11:0] REG_RESIZE_COUNT = 12'h038;
  localparam bit [11:0] REG_SPILL_COUNT = 12'h03C;
  localparam bit [11:0] REG_FILL_COUNT = 12'h040;
  localparam bit [11:0] REG_RECORD_COUNT = 12'h044;
  localparam bit [11:0] REG_HIT_COUNT = 12'h048;
  localparam bit [11:0] REG_DROP_COUNT = 12'h04C;
  localparam bit [11:0] REG_CONFLICT_COUNT = 12'h050;

  localparam int COUNT_PUSH = 0;
  localparam int COUNT_POP = 1;
  localparam int COUNT_RESIZE = 2;
  localparam int COUNT_SPILL = 3;
  localparam int COUNT_FILL = 4;
  localparam int COUNT_RECORD = 5;
  localparam int COUNT_HIT = 6;
  localparam int COUNT_DROP = 7;
  localparam int COUNT_CONFLICT = 8;
  localparam int COUNTERS = 9;

  localparam bit [31:0] ID_VALUE = 32'h5046_4131;
  localparam bit [31:0] WATERMARK_RESET = 32'h0000_080C;
  localparam bit [31:0] STRIDE_RESET = 32'h0008_4000;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // Error flags
  localparam int FLAG_REQ_FORMAT = 0;
  localparam int FLAG_REQ_SIZE = 1;
  localparam int FLAG_REQ_EMPTY = 2;
  localparam int FLAG_REQ_OVERFLOW = 3;
  localparam int FLAG_RD_RANGE = 4;
  localparam int FLAG_WR_RANGE = 5;
  localparam int FLAG_HIT_RANGE = 6;
  localparam int FLAG_L1_ERROR = 7;

  localparam int SOURCE_REQUEST = 0;
  localparam int SOURCE_READ = 1;
  localparam int SOURCE_WRITE = 2;
  localparam int SOURCE_HIT = 3;

  // Writers of a word other than the eight write ports
  localparam int WRITER_HIT = 16;
  localparam int WRITER_FILL = -1;
  localparam int WRITER_UNDEFINED = -2;

  localparam bit [1:0] OP_PUSH = 2'd0;
  localparam bit [1:0] OP_POP = 2'd1;
  localparam bit [1:0] OP_RESIZE = 2'd2;

  typedef struct {
    int base;
    int size;
    int hit;
  } frame_t;

  typedef struct {
    bit [63:0] data;
    longint cycle;
  } request_t;

  // Spill and record marks of a wave from a cycle on
  typedef struct {
    longint cycle;
    int spill_mark;
    int record_mark;
  } marks_t;

  // One value that a word may hold, with the writer, the cycle of acceptance
  // and the cycle from which it moves on to the arena
  typedef struct {
    longint value;
    int writer;
    longint cycle;
    longint ready;
    int blocker;
  } word_entry_t;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // L1 line decoded against the spill area
  typedef struct {
    bit valid;
    bit record;
    int wave;
    int block;
    int frame;
  } line_t;

  function automatic bit [63:0] push_request(int wave, int size, int hit);
    return {32'd0, 8'(hit), 16'(size), 6'(wave), OP_PUSH};
  endfunction

  function automatic bit [63:0] pop_request(int wave);
    return {32'd0, 8'd0, 16'd0, 6'(wave), OP_POP};
  endfunction

  function automatic bit [63:0] resize_request(int wave, int change);
    return {32'd0, 8'd0, 16'(change), 6'(wave), OP_RESIZE};
  endfunction

  function automatic int round_up(int words);
    return (words + BLOCK_WORDS - 1) / BLOCK_WORDS * BLOCK_WORDS;
  endfunction

  // One wave's stack of frames, with its spill and record marks
  class pfa_stack;
    frame_t frames[$];
    int top;
    int spill_mark;
    int record_mark;
    int records_in_flight;

    function new();
      clear();
    endfunction

    function pfa_stack copy();
      pfa_stack other = new();
      other.frames = frames;
      other.top = top;
      other.spill_mark = spill_mark;
      other.record_mark = record_mark;
      other.records_in_flight = records_in_flight;
      return other;
    endfunction

    function void clear();
      frames.delete();
      top = 0;
      spill_mark = 0;
      record_mark = 0;
      records_in_flight = 0;
    endfunction

    function int depth();
      return frames.size();
    endfunction

    function frame_t top_frame();
      frame_t none;
      none.base = top;
      none.size = 0;
      none.hit = 0;
      if (frames.size() == 0)
        return none;
      return frames[$];
    endfunction

    // A request that the error rules let through
    function void apply(bit [63:0] data);
      bit [1:0] op = data[1:0];
      frame_t frame;
      if (op == OP_PUSH) begin
        frame.base = top;
        frame.size = int'(data[23:8]);
        frame.hit = int'(data[31:24]);
        frames.push_back(frame);
        top += round_up(frame.size);
      end else if (op == OP_POP) begin
        frame = frames.pop_back();
        top = frame.base;
      end else begin
        frame = frames[$];
        frame.size += int'($signed(data[23:8]));
        frames[$] = frame;
        top = frame.base + round_up(frame.size);
      end
      if (spill_mark > top)
        spill_mark = top;
    endfunction
  endclass

  class pfa_ref_model;

    // Geometry
    int banks;
    int rows;
    int regions;
    int region_words;

    // Stacks as the accepted requests leave them. Accesses act on these.
    pfa_stack stacks[WAVES];

    // Stacks as the requests in effect leave them, with the spill and record
    // marks. A request of a busy wave waits inside the block, so it joins
    // this view only when an L1 transfer shows it, or when the block is quiet.
    pfa_stack link[WAVES];
    request_t pending[WAVES][$];


    // Marks of each wave over the last cycles
    marks_t mark_log[WAVES][$];

    // States left in the last few cycles, for a block that the block's
    // pipeline still sends on behalf of the state before
    pfa_stack recent[WAVES][$];
    longint recent_cycles[WAVES][$];
    int fills_in_flight[WAVES];
    longint barriers[WAVES][$];

    // Cut at which each spilled block was read, and the blocks on their way
    // back, keyed as words are. A block whose spill already failed is not
    // checked again when it comes back.
    longint spill_cuts[longint];
    bit spill_failed[longint];
    bit filling[longint];
    longint waiting_keys[WAVES][$];

    // Wave that holds up the last access on each port pair and on the hit
    // record queue, or -1
    int queue_blockers[PORTS + 1];

    // Word contents, keyed by wave and virtual word address
    word_entry_t words[longint][$];

    // Registers
    bit bg_spill;
    bit [4:0] watermark_high;
    bit [4:0] watermark_low;
    bit [39:0] spill_base;
    bit [39:0] spill_stride;
    bit [7:0] error_status;
    bit [31:0] error_info;
    bit [31:0] counters[COUNTERS];

    // Drops accepted close together may reach ERROR_INFO in either order
    bit [31:0] error_info_recent[$];
    longint error_info_cycles[$];
    bit [31:0] late_drops[$];
    longint late_drop_cycles[$];
    longint now;

    // Cycles in which payload accesses moved, counted up to each cycle. A
    // write settles over cycles in which the ports moved, since every port
    // stands still while the heads of all queues wait.
    longint flow_count[$];
    longint flowing = 0;

    // Messages of the last failed check
    string why;

    function new(int banks_value);
      banks = banks_value;
      rows = (MAX_FRAME_WORDS + banks - 1) / banks;
      regions = 256 / rows;
      if (regions > WAVES)
        regions = WAVES;
      region_words = rows * banks;
      why = "";
      for (int w = 0; w < WAVES; w++) begin
        stacks[w] = new();
        link[w] = new();
      end
      reset();
    endfunction

    // Core reset: stacks empty, registers at reset values, arena forgotten
    function void reset();
      for (int w = 0; w < WAVES; w++) begin
        stacks[w].clear();
        link[w].clear();
        pending[w].delete();
        recent[w].delete();
        recent_cycles[w].delete();
        mark_log[w].delete();
        waiting_keys[w].delete();
        fills_in_flight[w] = 0;
        barriers[w].delete();
      end
      words.delete();
      foreach (queue_blockers[i])
        queue_blockers[i] = -1;
      spill_cuts.delete();
      spill_failed.delete();
      filling.delete();
      bg_spill = 0;
      watermark_high = WATERMARK_RESET[4:0];
      watermark_low = WATERMARK_RESET[12:8];
      spill_base = '0;
      spill_stride = 40'(STRIDE_RESET);
      error_status = '0;
      error_info = '0;
      error_info_recent.delete();
      error_info_cycles.delete();
      late_drops.delete();
      late_drop_cycles.delete();
      for (int i = 0; i < COUNTERS; i++)
        counters[i] = '0;
    endfunction

    function int depth(int wave);
      return stacks[wave].depth();
    endfunction

    function void tick(bit moved);
      if (moved)
        flowing++;
      while (flow_count.size() <= now)
        flow_count.push_back(flowing);
    endfunction

    function longint flow(longint cycle);
      if (cycle < 0)
        return 0;
      if (cycle >= flow_count.size())
        return flowing;
      return flow_count[cycle];
    endfunction

    function bit has_frame(int wave);
      return stacks[wave].depth() != 0;
    endfunction

    function frame_t top_frame(int wave);
      return stacks[wave].top_frame();
    endfunction

    function bit held_in_l1(pfa_stack stack, int wave);
      return stack.spill_mark != 0 || stack.record_mark != 0 || stack.records_in_flight != 0
             || fills_in_flight[wave] != 0;
    endfunction

    // Something in the L1 as the requests in effect leave it
    function bit anything_in_l1();
      for (int w = 0; w < WAVES; w++)
        if (held_in_l1(link[w], w))
          return 1;
      return 0;
    endfunction

    // Something in the L1 even after every pending request took effect
    function bit anything_in_l1_surely();
      for (int w = 0; w < WAVES; w++) begin
        pfa_stack state = link[w].copy();
        foreach (pending[w][i])
          state.apply(pending[w][i].data);
        if (held_in_l1(state, w))
          return 1;
      end
      return 0;
    endfunction

    function string link_view(int wave);
      pfa_stack stack = link[wave];
      return $sformatf("in effect depth %0d frame 0x%04x to 0x%04x, spill mark 0x%04x, records %0d, %0d pending",
                       stack.depth(), stack.top_frame().base, stack.top, stack.spill_mark, stack.record_mark,
                       pending[wave].size());
    endfunction

    function bit has_pending();
      for (int w = 0; w < WAVES; w++)
        if (pending[w].size() != 0)
          return 1;
      return 0;
    endfunction

    // On a quiet block every accepted request has taken effect
    function void settle();
      for (int w = 0; w < WAVES; w++) begin
        foreach (pending[w][i])
          link[w].apply(pending[w][i].data);
        pending[w].delete();
        release_waiting(w, 1);
      end
    endfunction


    function longint word_key(int wave, int address);
      return (longint'(wave) << 16) | longint'(address);
    endfunction

    function void count(int index, int events = 1);
      counters[index] += 32'(events);
    endfunction

    // An item that waits inside the block, or behind one that does, is
    // dropped only when it moves on, so it may reach ERROR_INFO after drops
    // accepted later.
    function void drop(int flag, int wave, int port, int source, int tag, bit late = 0);
      error_status[flag] = 1'b1;
      error_info = {8'd0, 8'(tag), 2'd0, 2'(source), 1'b0, 3'(port), 2'd0, 6'(wave)};
      while (error_info_cycles.size() != 0 && error_info_cycles[0] < now - ERROR_INFO_WINDOW) begin
        void'(error_info_cycles.pop_front());
        void'(error_info_recent.pop_front());
      end
      error_info_recent.push_back(error_info);
      error_info_cycles.push_back(now);
      while (late_drop_cycles.size() != 0 && late_drop_cycles[0] < now - HISTORY_CYCLES) begin
        void'(late_drop_cycles.pop_front());
        void'(late_drops.pop_front());
      end
      if (late) begin
        late_drops.push_back(error_info);
        late_drop_cycles.push_back(now);
      end
      count(COUNT_DROP);
    endfunction

    // ERROR_INFO may hold any drop accepted within the window before the last
    // one, or a drop that waited inside the block
    function bit error_info_matches(bit [31:0] value);
      foreach (error_info_recent[i])
        if (error_info_recent[i] == value && error_info_cycles[i] >= error_info_cycles[$] - ERROR_INFO_WINDOW)
          return 1;
      foreach (late_drops[i])
        if (late_drops[i] == value)
          return 1;
      return error_info_recent.size() == 0 && value == 0;
    endfunction

    // Below 32 banks a region can be taken back before any of its blocks
    // shows on the link, so any wave may be holding its items.
    function bit any_wave_waits();
      if (regions < WAVES)
        return 1;
      for (int w = 0; w < WAVES; w++)
        if (wave_waits(w))
          return 1;
      return 0;
    endfunction

    function bit has_barrier(int wave, longint low, longint high);
      foreach (barriers[wave][i])
        if (barriers[wave][i] >= low && barriers[wave][i] < high)
          return 1;
      return 0;
    endfunction

    // First barrier of the wave at or after a cycle, or -1
    function longint next_barrier(int wave, longint cycle);
      foreach (barriers[wave][i])
        if (barriers[wave][i] >= cycle)
          return barriers[wave][i];
      return -1;
    endfunction

    function void add_barrier(int wave, longint cycle);
      barriers[wave].push_back(cycle);
      while (barriers[wave].size() > 0 && barriers[wave][0] < cycle - HISTORY_CYCLES)
        void'(barriers[wave].pop_front());
    endfunction

    function void mark_undefined(int wave, int first, int last, longint cycle);
      word_entry_t entry;
      entry.value = 0;
      entry.writer = WRITER_UNDEFINED;
      entry.cycle = cycle;
      entry.ready = cycle;
      entry.blocker = -1;
      for (int address = first; address < last; address++) begin
        longint key = word_key(wave, address);
        words[key].delete();
        words[key].push_back(entry);
      end
    endfunction

    // Entry b is known to have reached the word after entry a
    function bit lands_after(int wave, word_entry_t a, word_entry_t b);
      if (a.writer < 0)
        return 1;
      if (a.writer == b.writer)
        return 1;
      if (a.ready != NEVER && flow(b.cycle) >= flow(a.ready) + SETTLE_CYCLES)
        return 1;
      return has_barrier(wave, a.cycle, b.cycle);
    endfunction

    // Entry b has reached the word before a reader accepted at a cycle looks at it
    function bit landed_before(int wave, word_entry_t b, longint reader_cycle, bit all_landed);
      if (all_landed)
        return 1;
      if (b.writer < 0)
        return b.cycle < reader_cycle;
      if (b.ready != NEVER && flow(b.ready) + SETTLE_CYCLES <= flow(reader_cycle))
        return 1;
      return has_barrier(wave, b.cycle, reader_cycle);
    endfunction

    // Accesses of a wave whose top frame is not back, or whose request
    // waits for room, wait inside their ports for as long as that lasts,
    // and so does the access behind one of them on the same port. Read port
    // p and write port p share their frame lookup, so they count as one.
    function int access_blocker(int wave, int queue);
      if (wave_waits(wave))
        return wave;
      if (queue_blockers[queue] >= 0 && wave_waits(queue_blockers[queue]))
        return queue_blockers[queue];
      return -1;
    endfunction

    // Every state on the way counts, not only the last one. A pop whose
    // caller has blocks in the L1 holds the push behind it, and the accesses
    // behind that push, until the caller is filled back, although the state
    // after both requests shows no block of the top frame in the L1.
    function bit wave_waits(int wave);
      pfa_stack state;
      if (fills_in_flight[wave] != 0 || link[wave].records_in_flight != 0)
        return 1;
      state = link[wave].copy();
      foreach (pending[wave][i]) begin
        if (wave_busy(state, wave, shrinks(pending[wave][i].data)) != "")
          return 1;
        state.apply(pending[wave][i].data);
      end
      return wave_busy(state, wave) != "";
    endfunction

    // Writes that waited start their settling time once the wave is free
    function void release_waiting(int wave, bit force_release = 0);
      if (waiting_keys[wave].size() == 0 || (!force_release && wave_waits(wave)))
        return;
      foreach (waiting_keys[wave][i]) begin
        longint key = waiting_keys[wave][i];
        if (words.exists(key))
          foreach (words[key][j])
            if (words[key][j].ready == NEVER && words[key][j].blocker == wave)
              words[key][j].ready = now;
      end
      waiting_keys[wave].delete();
    endfunction

    function void add_write(int wave, int address, longint value, int writer, longint cycle);
      longint key = word_key(wave, address);
      word_entry_t entry;
      word_entry_t kept[$];
      int queue = writer < PORTS ? writer : PORTS;
      entry.value = value;
      entry.writer = writer;
      entry.cycle = cycle;
      entry.ready = cycle;
      entry.blocker = access_blocker(wave, queue);
      queue_blockers[queue] = entry.blocker;
      if (entry.blocker >= 0) begin
        entry.ready = NEVER;
        waiting_keys[entry.blocker].push_back(key);
      end
      // An entry is forgotten once a later one has been in the word for
      // longer than any reader waits.
      if (words.exists(key)) begin
        foreach (words[key][i]) begin
          word_entry_t old = words[key][i];
          bit superseded = 0;
          for (int j = i + 1; j < words[key].size(); j++) begin
            word_entry_t later = words[key][j];
            if (later.ready != NEVER && flow(later.ready) + SETTLE_CYCLES < flow(cycle - HISTORY_CYCLES)
                && lands_after(wave, old, later))
              superseded = 1;
          end
          if (!superseded)
            kept.push_back(old);
        end
      end
      kept.push_back(entry);
      words[key] = kept;
    endfunction

    // A filled word replaces what the word held up to the cut, and comes before
    // every later entry.
    function void fill_word(int wave, int address, longint value, longint cut);
      longint key = word_key(wave, address);
      word_entry_t entry;
      word_entry_t kept[$];
      entry.value = value;
      entry.writer = WRITER_FILL;
      entry.cycle = cut;
      entry.ready = cut;
      entry.blocker = -1;
      kept.push_back(entry);
      if (words.exists(key))
        foreach (words[key][i])
          if (words[key][i].cycle > cut)
            kept.push_back(words[key][i]);
      words[key] = kept;
    endfunction

    function string history(longint key);
      string text = "";
      foreach (words[key][i])
        text = {text, $sformatf(" %016x by %0d at %0d", words[key][i].value, words[key][i].writer, words[key][i].cycle)};
      return text;
    endfunction

    // Value check of one word. reader_cycle is when the reader was accepted and
    // seen_cycle when its data was seen. all_landed is set for a spill read,
    // which comes after every write of the wave that was accepted before it.
    function bit word_matches(int wave, int address, longint value, longint reader_cycle,
                              longint seen_cycle, bit all_landed);
      longint key = word_key(wave, address);
      longint fence;
      string values;
      bit any_left;
      if (!words.exists(key) || words[key].size() == 0)
        return 1;
      fence = all_landed ? -1 : next_barrier(wave, reader_cycle);
      values = "";
      any_left = 0;
      foreach (words[key][i]) begin
        word_entry_t entry = words[key][i];
        bit replaced = 0;
        if (entry.cycle >= seen_cycle)
          continue;
        if (fence >= 0 && entry.cycle > fence)
          continue;
        for (int j = i + 1; j < words[key].size(); j++) begin
          word_entry_t later = words[key][j];
          if (later.cycle >= seen_cycle)
            continue;
          if (fence >= 0 && later.cycle > fence)
            continue;
          if (lands_after(wave, entry, later) && landed_before(wave, later, reader_cycle, all_landed)) begin
            replaced = 1;
            break;
          end
        end
        if (replaced)
          continue;
        if (entry.writer == WRITER_UNDEFINED)
          return 1;
        if (entry.value == value)
          return 1;
        values = {values, $sformatf(" %016x", entry.value)};
        any_left = 1;
      end
      if (!any_left)
        return 1;
      why = $sformatf("wave %0d word 0x%04x holds %016x, expected one of%s (history:%s)", wave, address, value, values,
                      history(key));
      return 0;
    endfunction

    // Frame requests, in order of acceptance. Returns the flag of a dropped request, or -1.
    function int request(bit [63:0] data, longint cycle);
      bit [1:0] op = data[1:0];
      int wave = int'(data[7:2]);
      int field = int'(data[23:8]);
      pfa_stack stack = stacks[wave];
      frame_t frame = stack.top_frame();
      bit format_bad = op == 2'd3 || data[63:32] != 0 || (op == OP_POP && data[31:8] != 0)
                       || (op == OP_RESIZE && data[31:24] != 0);
      int flag = -1;

      if (format_bad)
        flag = FLAG_REQ_FORMAT;
      else if (op == OP_PUSH && field > MAX_FRAME_WORDS)
        flag = FLAG_REQ_SIZE;
      else if (op == OP_PUSH && (stack.depth() >= MAX_FRAMES || stack.top + round_up(field) > MAX_TOP))
        flag = FLAG_REQ_OVERFLOW;
      else if (op == OP_POP && stack.depth() == 0)
        flag = FLAG_REQ_EMPTY;
      else if (op == OP_RESIZE && stack.depth() == 0)
        flag = FLAG_REQ_SIZE;
      else if (op == OP_RESIZE && (frame.size + int'($signed(data[23:8])) < 0
                                   || frame.size + int'($signed(data[23:8])) > MAX_FRAME_WORDS))
        flag = FLAG_REQ_SIZE;
      else if (op == OP_RESIZE && frame.base + round_up(frame.size + int'($signed(data[23:8]))) > MAX_TOP)
        flag = FLAG_REQ_OVERFLOW;
      if (flag >= 0) begin
        drop(flag, wave, 0, SOURCE_REQUEST, 0, any_wave_waits());
        return flag;
      end

      stack.apply(data);
      begin
        request_t accepted;
        accepted.data = data;
        accepted.cycle = cycle;
        pending[wave].push_back(accepted);
      end
      if (op == OP_PUSH) begin
        mark_undefined(wave, stack.top_frame().base, stack.top, cycle);
        count(COUNT_PUSH);
      end else if (op == OP_POP) begin
        add_barrier(wave, cycle);
        count(COUNT_POP);
      end else begin
        // Words past the size, up to the end of its last block, belong to no
        // frame and may hold anything when the block is spilled
        int new_size = stack.top_frame().size;
        if (new_size > frame.size)
          mark_undefined(wave, frame.base + frame.size, frame.base + round_up(new_size), cycle);
        if (new_size < frame.size) begin
          mark_undefined(wave, frame.base + new_size, frame.base + round_up(frame.size), cycle);
          add_barrier(wave, cycle);
        end
        count(COUNT_RESIZE);
      end
      return -1;
    endfunction

    // Payload read: returns the virtual address, or -1 for a read past the frame
    function int read_access(int wave, int offset, int port, int tag);
      frame_t frame = top_frame(wave);
      queue_blockers[port] = access_blocker(wave, port);
      if (!has_frame(wave) || offset >= frame.size) begin
        drop(FLAG_RD_RANGE, wave, port, SOURCE_READ, tag, any_wave_waits());
        return -1;
      end
      return frame.base + offset;
    endfunction

    function int write_access(int wave, int offset, longint value, int port, int tag, longint cycle);
      frame_t frame = top_frame(wave);
      if (!has_frame(wave) || offset >= frame.size) begin
        drop(FLAG_WR_RANGE, wave, port, SOURCE_WRITE, tag, any_wave_waits());
        return -1;
      end
      add_write(wave, frame.base + offset, value, port, cycle);
      return frame.base + offset;
    endfunction

    function int hit_record(int wave, int lane, bit [127:0] data, int writer, longint cycle);
      frame_t frame = top_frame(wave);
      int offset = frame.hit + 2 * lane;
      if (!has_frame(wave) || offset + 1 >= frame.size) begin
        drop(FLAG_HIT_RANGE, wave, 0, SOURCE_HIT, 0, any_wave_waits());
        return -1;
      end
      add_write(wave, frame.base + offset, longint'(data[63:0]), writer, cycle);
      add_write(wave, frame.base + offset + 1, longint'(data[127:64]), writer, cycle);
      count(COUNT_HIT);
      return frame.base + offset;
    endfunction

    // L1 address map
    function bit [39:0] block_address(int wave, int block);
      return 40'((spill_base + longint'(wave) * spill_stride + 8 * longint'(block)) & ADDRESS_MASK);
    endfunction

    function bit [39:0] record_address(int wave, int frame);
      return 40'((spill_base + longint'(wave) * spill_stride + RECORD_AREA + 64 * longint'(frame)) & ADDRESS_MASK);
    endfunction

    function line_t decode(bit [39:0] address);
      line_t line;
      longint offset = (longint'(address) - longint'(spill_base)) & ADDRESS_MASK;
      longint wave = offset / longint'(spill_stride);
      longint area_offset = offset % longint'(spill_stride);
      line.valid = 0;
      line.record = 0;
      line.wave = 0;
      line.block = 0;
      line.frame = 0;
      if (wave >= WAVES || area_offset >= WAVE_AREA || address[5:0] != 0)
        return line;
      line.wave = int'(wave);
      if (area_offset < RECORD_AREA) begin
        line.block = int'(area_offset / 8);
      end else begin
        line.record = 1;
        line.frame = int'((area_offset - RECORD_AREA) / 64);
        if (line.frame == 0)
          return line;
      end
      line.valid = 1;
      return line;
    endfunction

    function bit [63:0] frame_record(pfa_stack stack, int index);
      frame_t frame = stack.frames[index - 1];
      int position = frame.base % region_words;
      return {24'd0, 8'(position), 8'(frame.hit), 8'(frame.size), 16'(frame.base)};
    endfunction

    // Checks of one L1 transfer against one state of the wave
    function string spill_fault(pfa_stack stack, line_t line, bit top_may_spill);
      if (line.record) begin
        if (line.frame != stack.record_mark + 1 || line.frame + ON_CHIP_RECORDS - 1 > stack.depth())
          return $sformatf("wave %0d wrote the record of frame %0d, expected frame %0d at depth %0d before a push",
                           line.wave, line.frame, stack.record_mark + 1, stack.record_mark + ON_CHIP_RECORDS);
        return "";
      end
      if (line.block != stack.spill_mark || line.block + BLOCK_WORDS > stack.top)
        return $sformatf("wave %0d spilled block 0x%04x, expected 0x%04x below top 0x%04x", line.wave, line.block,
                         stack.spill_mark, stack.top);
      if (!top_may_spill && line.block + BLOCK_WORDS > stack.top_frame().base)
        return $sformatf("wave %0d spilled block 0x%04x of its top frame (base 0x%04x)", line.wave, line.block,
                         stack.top_frame().base);
      return "";
    endfunction

    // Only the top frame is read back, its record when a pop needs it and
    // its blocks from the spill mark down.
    function string fill_fault(pfa_stack stack, line_t line);
      if (line.record) begin
        if (line.frame != stack.record_mark || line.frame != stack.depth())
          return $sformatf("wave %0d read the record of frame %0d, expected frame %0d at depth %0d", line.wave,
                           line.frame, stack.record_mark, stack.depth());
        return "";
      end
      if (line.block + BLOCK_WORDS != stack.spill_mark || line.block + BLOCK_WORDS > stack.top
          || line.block < stack.top_frame().base)
        return $sformatf("wave %0d filled block 0x%04x, expected 0x%04x of its top frame 0x%04x to 0x%04x", line.wave,
                         line.block, stack.spill_mark - BLOCK_WORDS, stack.top_frame().base, stack.top);
      return "";
    endfunction

    // A pop or a shrinking resize makes room that an earlier push still
    // waits for unnecessary, so it need not wait for that spill.
    function bit shrinks(bit [63:0] data);
      return data[1:0] == OP_POP || (data[1:0] == OP_RESIZE && data[23]);
    endfunction

    // What keeps the wave's next request from taking effect, or "". Reads
    // still in flight do not count, since a read issued ahead of time changes
    // no outcome. The data checks see a fill that lands too late.
    function string wave_busy(pfa_stack stack, int wave, bit room_unneeded = 0);
      if (stack.depth() != 0 && stack.record_mark >= stack.depth())
        return "the record of its top frame in the L1";
      if (stack.spill_mark > stack.top_frame().base)
        return $sformatf("block 0x%04x of its top frame in the L1", stack.spill_mark - BLOCK_WORDS);
      if (!room_unneeded && regions == WAVES && stack.top - stack.spill_mark > region_words)
        return $sformatf("%0d words over its region", stack.top - stack.spill_mark - region_words);
      return "";
    endfunction

    // The state of the wave, from the requests in effect on through the
    // pending ones, that an L1 transfer fits. A block goes with the latest
    // state that the wave can have reached, because a request of a wave that
    // is not busy takes effect at once, and a record write with the earliest,
    // because it comes before the push that needs it. Returns how many
    // pending requests the state takes into effect, or -1 with the fault in
    // why. A request taken in while the state before it was busy leaves its
    // fault in why.
    function int state_for(line_t line, bit write, bit top_may_spill, output pfa_stack state);
      pfa_stack candidate = link[line.wave].copy();
      pfa_stack strict_state;
      pfa_stack loose_state;
      pfa_stack first_state;
      bit latest = !line.record;
      bit fits_recent = recent_fit(line, write, top_may_spill);
      int strict = 0;
      int loose = 0;
      bit strict_open = 1;
      int strict_fit = -1;
      int loose_fit = -1;
      int first = -1;
      string first_fault = "";
      string busy = "";
      int busy_request = -1;
      why = "";
      state = link[line.wave];

      // Strictly reachable states pass no busy state, loosely reachable ones
      // let a pop or shrink past a push that still waits for room
      for (int k = 0; k <= pending[line.wave].size(); k++) begin
        string fault;
        if (k > 0) begin
          if (strict_open && wave_busy(candidate, line.wave) == "")
            strict = k;
          else
            strict_open = 0;
          if (busy == "") begin
            busy = wave_busy(candidate, line.wave, shrinks(pending[line.wave][k - 1].data));
            if (busy == "")
              loose = k;
            else
              busy_request = k - 1;
          end
          candidate.apply(pending[line.wave][k - 1].data);
        end
        fault = write ? spill_fault(candidate, line, top_may_spill) : fill_fault(candidate, line);
        if (k == 0)
          first_fault = fault;
        if (fault != "")
          continue;
        if (first < 0) begin
          first = k;
          first_state = candidate.copy();
        end
        if (k <= strict) begin
          strict_fit = k;
          strict_state = candidate.copy();
        end
        if (k <= loose) begin
          loose_fit = k;
          loose_state = candidate.copy();
        end
        if (!latest || k > loose)
          break;
      end

      if (latest && strict_fit >= 0) begin
        state = strict_state;
        return strict_fit;
      end
      if (latest && loose_fit >= 0) begin
        state = loose_state;
        return loose_fit;
      end
      if (first >= 0) begin
        state = first_state;
        if (first > loose)
          why = $sformatf("wave %0d request %016x accepted at cycle %0d took effect while the wave had %s",
                          line.wave, pending[line.wave][busy_request].data, pending[line.wave][busy_request].cycle,
                          busy);
        return first;
      end

      if (fits_recent)
        return 0;
      why = first_fault;
      return -1;
    endfunction

    // A block may still go with a state that was left a few cycles ago. Such
    // a state stays in reach while the transfers that fit it go on.
    function bit recent_fit(line_t line, bit write, bit top_may_spill);
      bit fit = 0;
      foreach (recent[line.wave][i]) begin
        pfa_stack earlier;
        if (recent_cycles[line.wave][i] < now - LAG_CYCLES)
          continue;
        earlier = recent[line.wave][i].copy();
        earlier.spill_mark = link[line.wave].spill_mark;
        earlier.record_mark = link[line.wave].record_mark;
        earlier.records_in_flight = link[line.wave].records_in_flight;
        if ((write ? spill_fault(earlier, line, top_may_spill) : fill_fault(earlier, line)) == "") begin
          recent_cycles[line.wave][i] = now;
          fit = 1;
        end
      end
      return fit;
    endfunction

    function void log_marks(int wave);
      marks_t marks;
      marks.cycle = now;
      marks.spill_mark = link[wave].spill_mark;
      marks.record_mark = link[wave].record_mark;
      mark_log[wave].push_back(marks);
      while (mark_log[wave].size() > 1 && mark_log[wave][1].cycle < now - HISTORY_CYCLES)
        void'(mark_log[wave].pop_front());
    endfunction

    // The state was free, with the marks that the wave had, at some cycle
    // from the given one to now
    function bit free_sometime(pfa_stack state, int wave, longint from, bit room_unneeded);
      pfa_stack probe = state.copy();
      for (int i = 0; i < mark_log[wave].size(); i++) begin
        if (i + 1 < mark_log[wave].size() && mark_log[wave][i + 1].cycle <= from)
          continue;
        probe.spill_mark = mark_log[wave][i].spill_mark < probe.top ? mark_log[wave][i].spill_mark : probe.top;
        probe.record_mark = mark_log[wave][i].record_mark;
        if (wave_busy(probe, wave, room_unneeded) == "")
          return 1;
      end
      probe.spill_mark = link[wave].spill_mark < probe.top ? link[wave].spill_mark : probe.top;
      probe.record_mark = link[wave].record_mark;
      return wave_busy(probe, wave, room_unneeded) == "";
    endfunction

    // A read answered shows that every request of its wave accepted before
    // it has taken effect, each once its wave was free. Returns 0 and sets
    // why when one cannot have waited for that.
    function bit read_answered(int wave, longint accepted);
      pfa_stack state = link[wave].copy();
      int count = 0;
      bit ok = 1;
      while (count < pending[wave].size() && pending[wave][count].cycle < accepted)
        count++;
      if (count == 0)
        return 1;
      for (int j = 0; j < count; j++) begin
        if (ok && regions == WAVES
            && !free_sometime(state, wave, pending[wave][j].cycle, shrinks(pending[wave][j].data))) begin
          why = $sformatf("wave %0d request %016x accepted at cycle %0d took effect before the wave was free (%s), shown by a read accepted at cycle %0d",
                          wave, pending[wave][j].data, pending[wave][j].cycle, wave_busy(state, wave), accepted);
          ok = 0;
        end
        state.apply(pending[wave][j].data);
      end
      take_into_effect(wave, count, state);
      return ok;
    endfunction

    function void take_into_effect(int wave, int count, pfa_stack state);
      pfa_stack passed;
      if (count == 0)
        return;
      passed = link[wave];
      for (int i = 0; i < count; i++) begin
        recent[wave].push_back(passed);
        recent_cycles[wave].push_back(now);
        passed = passed.copy();
        passed.apply(pending[wave][i].data);
      end
      for (int i = recent[wave].size() - 1; i >= 0; i--)
        if (recent_cycles[wave][i] < now - LAG_CYCLES) begin
          recent[wave].delete(i);
          recent_cycles[wave].delete(i);
        end
      link[wave] = state;
      repeat (count)
        void'(pending[wave].pop_front());
      log_marks(wave);
    endfunction

    // L1 write accepted: a spilled block or a frame record. Returns 0 and sets why on a fault.
    function bit l1_write(bit [39:0] address, bit [511:0] data, longint cycle, bit top_may_spill);
      line_t line = decode(address);
      pfa_stack state;
      string fault;
      longint oldest;
      longint cut;
      int taken;
      if (!line.valid) begin
        why = $sformatf("L1 write to 0x%010x, outside every wave's spill area", address);
        return 0;
      end
      taken = state_for(line, 1, top_may_spill, state);
      fault = why;
      if (taken > 0)
        take_into_effect(line.wave, taken, state);
      state = link[line.wave];

      if (line.record) begin
        bit [63:0] expected;
        if (taken < 0) begin
          state.record_mark = line.frame;
          count(COUNT_RECORD);
          return 0;
        end
        expected = frame_record(state, line.frame);
        state.record_mark = line.frame;
        count(COUNT_RECORD);
        if (data[63:0] != expected || data[511:64] != 0) begin
          why = $sformatf("wave %0d record of frame %0d is %016x, expected %016x", line.wave, line.frame,
                          data[63:0], expected);
          return 0;
        end
        why = fault;
        return fault == "";
      end

      state.spill_mark = line.block + BLOCK_WORDS;
      count(COUNT_SPILL);
      if (taken < 0)
        return 0;
      if (filling.exists(word_key(line.wave, line.block))) begin
        why = $sformatf("wave %0d spilled block 0x%04x before its fill data came back", line.wave, line.block);
        return 0;
      end

      // Accesses accepted after a pop or shrink that had not yet taken effect
      // may still wait at their ports, so the block may predate them. They
      // must then show after the block comes back.
      oldest = cycle - HISTORY_CYCLES;
      cut = block_matches_at(line.wave, line.block, data, cycle, oldest);

      // A wave whose region is taken back holds the accesses that come after
      // the decision, so the block may predate its last writes. Those writes
      // then wait until the wave has its region again.
      if (cut < 0 && top_may_spill) begin
        string first_why = why;
        cut = block_matches_before_writes(line.wave, line.block, data, cycle);
        if (cut < 0)
          why = first_why;
        else
          hold_writes_after(line.wave, line.block, cut);
      end
      if (cut < 0) begin
        spill_cuts[word_key(line.wave, line.block)] = cycle;
        spill_failed[word_key(line.wave, line.block)] = 1;
        why = {"spill line: ", why};
        return 0;
      end
      spill_cuts[word_key(line.wave, line.block)] = cut;
      spill_failed.delete(word_key(line.wave, line.block));
      why = fault;
      return fault == "";
    endfunction

    function bit block_matches(int wave, int block, bit [511:0] data, longint cut);
      for (int j = 0; j < BLOCK_WORDS; j++)
        if (!word_matches(wave, block + j, longint'(data[64*j +: 64]), cut, cut + 1, 1))
          return 0;
      return 1;
    endfunction

    // Latest cut at which the block held this data: the given cycle, or a pop
    // or shrink of the wave before it and after the oldest allowed. Returns -1
    // and sets why when there is none.
    function longint block_matches_at(int wave, int block, bit [511:0] data, longint cycle, longint oldest);
      string first_why;
      if (block_matches(wave, block, data, cycle))
        return cycle;
      first_why = why;
      for (int i = barriers[wave].size() - 1; i >= 0; i--) begin
        longint cut = barriers[wave][i];
        if (cut >= cycle || cut < oldest)
          continue;
        if (block_matches(wave, block, data, cut))
          return cut;
      end
      why = first_why;
      return -1;
    endfunction

    function void hold_writes_after(int wave, int block, longint cut);
      for (int j = 0; j < BLOCK_WORDS; j++) begin
        longint key = word_key(wave, block + j);
        if (words.exists(key))
          foreach (words[key][i])
            if (words[key][i].writer >= 0 && words[key][i].cycle > cut) begin
              words[key][i].ready = NEVER;
              words[key][i].blocker = wave;
              waiting_keys[wave].push_back(key);
            end
      end
    endfunction

    // Latest cut just before a write of the block at which the block held this data, or -1
    function longint block_matches_before_writes(int wave, int block, bit [511:0] data, longint cycle);
      longint cuts[$];
      for (int j = 0; j < BLOCK_WORDS; j++) begin
        longint key = word_key(wave, block + j);
        if (words.exists(key))
          foreach (words[key][i])
            if (words[key][i].writer >= 0 && words[key][i].cycle < cycle
                && words[key][i].cycle >= cycle - HISTORY_CYCLES)
              cuts.push_back(words[key][i].cycle - 1);
      end
      cuts.rsort();
      foreach (cuts[i])
        if (block_matches(wave, block, data, cuts[i]))
          return cuts[i];
      return -1;
    endfunction

    // L1 read accepted
    function bit l1_read(bit [39:0] address, output line_t line);
      pfa_stack state;
      string fault;
      int taken;
      line = decode(address);
      if (!line.valid) begin
        why = $sformatf("L1 read of 0x%010x, outside every wave's spill area", address);
        return 0;
      end
      taken = state_for(line, 0, 0, state);
      fault = why;
      if (taken > 0)
        take_into_effect(line.wave, taken, state);
      state = link[line.wave];
      if (line.record) begin
        state.record_mark = line.frame - 1;
        state.records_in_flight += 1;
        count(COUNT_RECORD);
      end else begin
        state.spill_mark = line.block;
        fills_in_flight[line.wave] += 1;
        filling[word_key(line.wave, line.block)] = 1;
        count(COUNT_FILL);
      end
      why = fault;
      return fault == "";
    endfunction

    // L1 read data taken by the block. A block comes back as it was spilled,
    // unless the L1 flagged an error. Accesses accepted after the spill wait
    // until the fill has written the arena, so they stay behind the filled
    // value.
    function bit l1_read_data(line_t line, bit [511:0] data, bit error, longint read_cycle, longint cycle);
      longint key = word_key(line.wave, line.block);
      longint cut = read_cycle;
      bit intact = 1;
      if (error)
        error_status[FLAG_L1_ERROR] = 1'b1;
      if (line.record) begin
        link[line.wave].records_in_flight -= 1;
        return 1;
      end
      fills_in_flight[line.wave] -= 1;
      filling.delete(key);
      if (spill_cuts.exists(key)) begin
        cut = spill_cuts[key];
        if (!error && !spill_failed.exists(key) && !block_matches(line.wave, line.block, data, cut)) begin
          why = $sformatf("fill of block 0x%04x returned other data than was spilled: %s", line.block, why);
          intact = 0;
        end
      end else if (!error) begin
        cut = block_matches_at(line.wave, line.block, data, read_cycle, read_cycle - HISTORY_CYCLES);
        if (cut < 0) begin
          why = $sformatf("fill of block 0x%04x returned other data than the block held: %s", line.block, why);
          intact = 0;
          cut = read_cycle;
        end
      end
      for (int j = 0; j < BLOCK_WORDS; j++)
        fill_word(line.wave, line.block + j, longint'(data[64*j +: 64]), cut);
      return intact;
    endfunction

    // Registers
    function bit [31:0] geometry();
      return {8'd0, 8'(rows), 8'(regions), 8'(banks)};
    endfunction

    function bit [31:0] status_bits();
      return {31'd0, anything_in_l1()};
    endfunction

    function bit register_mapped(bit [11:0] address);
      return address inside {REG_ID, REG_GEOMETRY, REG_CONTROL, REG_WATERMARK, REG_SPILL_BASE_LO,
                             REG_SPILL_BASE_HI, REG_SPILL_STRIDE, REG_STATUS, REG_ERROR_STATUS,
                             REG_ERROR_INFO} || (address >= REG_PUSH_COUNT && address <= REG_CONFLICT_COUNT
                                                 && address[1:0] == 0);
    endfunction

    function bit register_writable(bit [11:0] address);
      return register_mapped(address) && !(address inside {REG_ID, REG_GEOMETRY, REG_STATUS, REG_ERROR_INFO});
    endfunction

    function int counter_index(bit [11:0] address);
      return int'((address - REG_PUSH_COUNT) >> 2);
    endfunction

    // Value that a read returns, with the STATUS busy bit taken as 0
    function bit [31:0] register_value(bit [11:0] address);
      case (address)
        REG_ID: return ID_VALUE;
        REG_GEOMETRY: return geometry();
        REG_CONTROL: return {31'd0, bg_spill};
        REG_WATERMARK: return {19'd0, watermark_low, 3'd0, watermark_high};
        REG_SPILL_BASE_LO: return {spill_base[31:6], 6'd0};
        REG_SPILL_BASE_HI: return {24'd0, spill_base[39:32]};
        REG_SPILL_STRIDE: return {spill_stride[31:6], 6'd0};
        REG_STATUS: return status_bits();
        REG_ERROR_STATUS: return {24'd0, error_status};
        REG_ERROR_INFO: return error_info;
        default: begin
          if (register_mapped(address))
            return counters[counter_index(address)];
          return 32'd0;
        end
      endcase
    endfunction

    function bit [1:0] read_response(bit [11:0] address);
      return register_mapped(address) ? RESP_OKAY : RESP_SLVERR;
    endfunction

    function bit spill_area_register(bit [11:0] address);
      return address inside {REG_SPILL_BASE_LO, REG_SPILL_BASE_HI, REG_SPILL_STRIDE};
    endfunction

    // AXI write at its handshake, with the spill/fill engine known to be busy or not
    function bit [1:0] register_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit engine_busy = 0);
      if (!register_writable(address))
        return RESP_SLVERR;
      if (spill_area_register(address) && (anything_in_l1() || engine_busy))
        return RESP_SLVERR;
      register_store(address, data, strobe);
      return RESP_OKAY;
    endfunction

    function void register_store(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] old_value;
      bit [31:0] value;
      old_value = register_value(address);
      for (int b = 0; b < 4; b++)
        value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
      case (address)
        REG_CONTROL: bg_spill = value[0];
        REG_WATERMARK: begin
          watermark_high = value[4:0];
          watermark_low = value[12:8];
        end
        REG_SPILL_BASE_LO: spill_base[31:6] = value[31:6];
        REG_SPILL_BASE_HI: spill_base[39:32] = value[7:0];
        REG_SPILL_STRIDE: spill_stride[31:6] = value[31:6];
        REG_ERROR_STATUS: begin
          for (int b = 0; b < 4; b++)
            if (strobe[b])
              value[8*b +: 8] = data[8*b +: 8];
            else
              value[8*b +: 8] = 8'd0;
          error_status = error_status & ~value[7:0];
        end
        default: counters[counter_index(address)] = value;
      endcase
    endfunction

  endclass

endpackage
