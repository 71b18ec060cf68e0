// Transaction-level reference model of the payload frame allocator
`timescale 1ns/1ps

package pfa_ref_pkg;

  localparam int WAVES = 64;
  localparam int MAX_FRAME_WORDS = 128;
  localparam int MAX_FRAMES = 255;
  localparam int STACK_WORDS = 65536;
  localparam int BLOCK_WORDS = 8;
  localparam longint RECORD_AREA = 64'h80000;
  localparam longint WAVE_AREA = 64'h84000;
  localparam longint ADDRESS_MASK = (64'd1 << 40) - 1;

  // A write accepted this long ago has reached its bank. The order rules
  // bound no write, and random traffic with spills has held one for more
  // than 40 cycles, so this is generous.
  localparam int SETTLE_CYCLES = 128;
  localparam longint HISTORY_CYCLES = 2048;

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

  // One value that a word may hold, with the writer and the cycle of acceptance
  typedef struct {
    longint value;
    int writer;
    longint cycle;
  } word_entry_t;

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

    // Stacks, changed when a request is accepted
    pfa_stack stacks[WAVES];
    int fills_in_flight[WAVES];
    longint barriers[WAVES][$];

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
    longint now;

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
      end
      reset();
    endfunction

    // Core reset: stacks empty, registers at reset values, arena forgotten
    function void reset();
      for (int w = 0; w < WAVES; w++) begin
        stacks[w].clear();
        fills_in_flight[w] = 0;
        barriers[w].delete();
      end
      words.delete();
      bg_spill = 0;
      watermark_high = WATERMARK_RESET[4:0];
      watermark_low = WATERMARK_RESET[12:8];
      spill_base = '0;
      spill_stride = 40'(STRIDE_RESET);
      error_status = '0;
      error_info = '0;
      error_info_recent.delete();
      error_info_cycles.delete();
      for (int i = 0; i < COUNTERS; i++)
        counters[i] = '0;
    endfunction

    function int depth(int wave);
      return stacks[wave].depth();
    endfunction

    function bit has_frame(int wave);
      return stacks[wave].depth() != 0;
    endfunction

    function frame_t top_frame(int wave);
      return stacks[wave].top_frame();
    endfunction

    function bit anything_in_l1();
      for (int w = 0; w < WAVES; w++)
        if (stacks[w].spill_mark != 0 || stacks[w].record_mark != 0 || stacks[w].records_in_flight != 0)
          return 1;
      return 0;
    endfunction

    function longint word_key(int wave, int address);
      return (longint'(wave) << 16) | longint'(address);
    endfunction

    function void count(int index, int events = 1);
      counters[index] += 32'(events);
    endfunction

    function void drop(int flag, int wave, int port, int source, int tag);
      error_status[flag] = 1'b1;
      error_info = {8'd0, 8'(tag), 2'd0, 2'(source), 1'b0, 3'(port), 2'd0, 6'(wave)};
      while (error_info_cycles.size() != 0 && error_info_cycles[0] < now - ERROR_INFO_WINDOW) begin
        void'(error_info_cycles.pop_front());
        void'(error_info_recent.pop_front());
      end
      error_info_recent.push_back(error_info);
      error_info_cycles.push_back(now);
      count(COUNT_DROP);
    endfunction

    // ERROR_INFO may hold any drop accepted within the window before the last one
    function bit error_info_matches(bit [31:0] value);
      foreach (error_info_recent[i])
        if (error_info_recent[i] == value && error_info_cycles[i] >= error_info_cycles[$] - ERROR_INFO_WINDOW)
          return 1;
      return error_info_recent.size() == 0 && value == 0;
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
      if (b.cycle >= a.cycle + SETTLE_CYCLES)
        return 1;
      return has_barrier(wave, a.cycle, b.cycle);
    endfunction

    // Entry b has reached the word before a reader accepted at a cycle looks at it
    function bit landed_before(int wave, word_entry_t b, longint reader_cycle, bit all_landed);
      if (all_landed)
        return 1;
      if (b.writer < 0)
        return b.cycle < reader_cycle;
      if (b.cycle + SETTLE_CYCLES <= reader_cycle)
        return 1;
      return has_barrier(wave, b.cycle, reader_cycle);
    endfunction

    function void add_write(int wave, int address, longint value, int writer, longint cycle);
      longint key = word_key(wave, address);
      word_entry_t entry;
      word_entry_t kept[$];
      entry.value = value;
      entry.writer = writer;
      entry.cycle = cycle;
      if (words.exists(key)) begin
        foreach (words[key][i]) begin
          word_entry_t old = words[key][i];
          if (!(lands_after(wave, old, entry) && old.cycle < cycle - HISTORY_CYCLES))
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
      else if (op == OP_PUSH && (stack.depth() >= MAX_FRAMES || stack.top + round_up(field) > STACK_WORDS))
        flag = FLAG_REQ_OVERFLOW;
      else if (op == OP_POP && stack.depth() == 0)
        flag = FLAG_REQ_EMPTY;
      else if (op == OP_RESIZE && stack.depth() == 0)
        flag = FLAG_REQ_SIZE;
      else if (op == OP_RESIZE && (frame.size + int'($signed(data[23:8])) < 0
                                   || frame.size + int'($signed(data[23:8])) > MAX_FRAME_WORDS))
        flag = FLAG_REQ_SIZE;
      if (flag >= 0) begin
        drop(flag, wave, 0, SOURCE_REQUEST, 0);
        return flag;
      end

      stack.apply(data);
      if (op == OP_PUSH) begin
        mark_undefined(wave, stack.top_frame().base, stack.top, cycle);
        count(COUNT_PUSH);
      end else if (op == OP_POP) begin
        add_barrier(wave, cycle);
        count(COUNT_POP);
      end else begin
        int new_size = stack.top_frame().size;
        if (new_size > frame.size)
          mark_undefined(wave, frame.base + frame.size, frame.base + new_size, cycle);
        if (new_size < frame.size)
          add_barrier(wave, cycle);
        count(COUNT_RESIZE);
      end
      return -1;
    endfunction

    // Payload read: returns the virtual address, or -1 for a read past the frame
    function int read_access(int wave, int offset, int port, int tag);
      frame_t frame = top_frame(wave);
      if (!has_frame(wave) || offset >= frame.size) begin
        drop(FLAG_RD_RANGE, wave, port, SOURCE_READ, tag);
        return -1;
      end
      return frame.base + offset;
    endfunction

    function int write_access(int wave, int offset, longint value, int port, int tag, longint cycle);
      frame_t frame = top_frame(wave);
      if (!has_frame(wave) || offset >= frame.size) begin
        drop(FLAG_WR_RANGE, wave, port, SOURCE_WRITE, tag);
        return -1;
      end
      add_write(wave, frame.base + offset, value, port, cycle);
      return frame.base + offset;
    endfunction

    function int hit_record(int wave, int lane, bit [127:0] data, int writer, longint cycle);
      frame_t frame = top_frame(wave);
      int offset = frame.hit + 2 * lane;
      if (!has_frame(wave) || offset + 1 >= frame.size) begin
        drop(FLAG_HIT_RANGE, wave, 0, SOURCE_HIT, 0);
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

    function bit [63:0] frame_record(int wave, int index);
      frame_t frame = stacks[wave].frames[index - 1];
      int position = frame.base % region_words;
      return {24'd0, 8'(position), 8'(frame.hit), 8'(frame.size), 16'(frame.base)};
    endfunction

    // Checks of one L1 transfer against the link view, without side effects
    function string spill_fault(line_t line, bit top_may_spill);
      pfa_stack link = stacks[line.wave];
      if (line.record) begin
        if (line.frame != link.record_mark + 1 || line.frame > link.depth())
          return $sformatf("wave %0d wrote the record of frame %0d, expected frame %0d (depth %0d)", line.wave,
                           line.frame, link.record_mark + 1, link.depth());
        return "";
      end
      if (line.block != link.spill_mark || line.block + BLOCK_WORDS > link.top)
        return $sformatf("wave %0d spilled block 0x%04x, expected 0x%04x below top 0x%04x", line.wave, line.block,
                         link.spill_mark, link.top);
      if (!top_may_spill && line.block + BLOCK_WORDS > link.top_frame().base)
        return $sformatf("wave %0d spilled block 0x%04x of its top frame (base 0x%04x)", line.wave, line.block,
                         link.top_frame().base);
      return "";
    endfunction

    function string fill_fault(line_t line);
      pfa_stack link = stacks[line.wave];
      if (line.record) begin
        if (line.frame != link.record_mark || line.frame > link.depth())
          return $sformatf("wave %0d read the record of frame %0d, expected frame %0d (depth %0d)", line.wave,
                           line.frame, link.record_mark, link.depth());
        return "";
      end
      if (line.block + BLOCK_WORDS != link.spill_mark || line.block + BLOCK_WORDS > link.top)
        return $sformatf("wave %0d filled block 0x%04x, expected 0x%04x below top 0x%04x", line.wave, line.block,
                         link.spill_mark - BLOCK_WORDS, link.top);
      return "";
    endfunction

    // L1 write accepted: a spilled block or a frame record. Returns 0 and sets why on a fault.
    function bit l1_write(bit [39:0] address, bit [511:0] data, longint cycle, bit top_may_spill);
      line_t line = decode(address);
      string fault;
      pfa_stack link;
      if (!line.valid) begin
        why = $sformatf("L1 write to 0x%010x, outside every wave's spill area", address);
        return 0;
      end
      fault = spill_fault(line, top_may_spill);
      link = stacks[line.wave];

      if (line.record) begin
        bit [63:0] expected;
        if (fault != "") begin
          why = fault;
          return 0;
        end
        expected = frame_record(line.wave, line.frame);
        link.record_mark = line.frame;
        count(COUNT_RECORD);
        if (data[63:0] != expected || data[511:64] != 0) begin
          why = $sformatf("wave %0d record of frame %0d is %016x, expected %016x", line.wave, line.frame,
                          data[63:0], expected);
          return 0;
        end
        return 1;
      end

      link.spill_mark = line.block + BLOCK_WORDS;
      count(COUNT_SPILL);
      if (fault != "") begin
        why = fault;
        return 0;
      end
      if (!block_matches(line.wave, line.block, data, cycle)) begin
        why = {"spill line: ", why};
        return 0;
      end
      return 1;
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

    // L1 read accepted
    function bit l1_read(bit [39:0] address, output line_t line);
      string fault;
      pfa_stack link;
      line = decode(address);
      if (!line.valid) begin
        why = $sformatf("L1 read of 0x%010x, outside every wave's spill area", address);
        return 0;
      end
      fault = fill_fault(line);
      link = stacks[line.wave];
      if (line.record) begin
        link.record_mark = line.frame - 1;
        link.records_in_flight += 1;
        count(COUNT_RECORD);
      end else begin
        link.spill_mark = line.block;
        fills_in_flight[line.wave] += 1;
        count(COUNT_FILL);
      end
      if (fault != "") begin
        why = fault;
        return 0;
      end
      return 1;
    endfunction

    // L1 read data taken by the block. Unless the L1 flagged an error, a
    // block comes back as the wave held it at the read or at a pop before it.
    // Accesses accepted after that cut may be held until the fill has
    // written the arena, so they stay behind the filled value.
    function bit l1_read_data(line_t line, bit [511:0] data, bit error, longint read_cycle, longint cycle);
      longint cut = read_cycle;
      bit intact = 1;
      if (error)
        error_status[FLAG_L1_ERROR] = 1'b1;
      if (line.record) begin
        stacks[line.wave].records_in_flight -= 1;
        return 1;
      end
      fills_in_flight[line.wave] -= 1;
      if (!error) begin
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

    // The top frame is not back on chip while its record or some of its
    // blocks are in the L1, or fill data is on its way.
    function bit top_frame_away(int wave);
      pfa_stack stack = stacks[wave];
      if (stack.depth() == 0)
        return fills_in_flight[wave] != 0;
      return stack.record_mark >= stack.depth() || stack.records_in_flight != 0 || fills_in_flight[wave] != 0
             || stack.spill_mark > stack.top_frame().base;
    endfunction

    // Words that a push or growing resize of the wave still has to spill
    function string room_missing(int wave);
      pfa_stack stack = stacks[wave];
      if (stack.top - stack.spill_mark > region_words)
        return $sformatf("%0d words over its region", stack.top - stack.spill_mark - region_words);
      return "";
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

    // AXI write at its handshake. events is what the counter counts in that cycle.
    function bit [1:0] register_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] old_value;
      bit [31:0] value;
      if (!register_writable(address))
        return RESP_SLVERR;
      if (address inside {REG_SPILL_BASE_LO, REG_SPILL_BASE_HI, REG_SPILL_STRIDE} && anything_in_l1())
        return RESP_SLVERR;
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
      return RESP_OKAY;
    endfunction

  endclass

endpackage
