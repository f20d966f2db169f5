// Reference model of Dolina-RFL: row records and the beats that the fetch engine sends
package rfl_model_pkg;

  localparam int unsigned RecordLimit = 2048;
  localparam int unsigned FlagNull = 1;
  localparam int unsigned FlagOversize = 2;
  localparam int unsigned FlagOffsetError = 4;
  localparam int unsigned NullCount = 32'hFFFF_FFFF;

  localparam int KindHeader = 0;
  localparam int KindValidity = 1;
  localparam int KindOffsets = 2;
  localparam int KindLeaves = 3;

  localparam int WindowReset = 7;

  // Filler for entries and bytes outside the column. A hash keeps a replanned group identical.
  function automatic longint unsigned scramble(longint unsigned a, longint unsigned b);
    longint unsigned z;
    z = a * 64'h9E37_79B9_7F4A_7C15 + b + 64'h632B_E59B_D9B4_E019;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  class rfl_random;
    longint unsigned state;

    function new(longint unsigned seed = 1);
      state = scramble(seed, 64'h5EED);
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // Uniform in lo..hi, both included
    function longint range(longint lo, longint hi);
      longint unsigned span;
      span = longint'(hi - lo + 1);
      return lo + longint'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class rfl_schema;
    int levels;
    int fields;
    int width[4];
    bit zero_levels_code;

    function new(int levels = 1, int fields = 1, int w0 = 8, int w1 = 8, int w2 = 8, int w3 = 8);
      this.levels = levels;
      this.fields = fields;
      width[0] = w0;
      width[1] = w1;
      width[2] = w2;
      width[3] = w3;
      zero_levels_code = 0;
    endfunction

    static function bit [1:0] width_code(int bytes);
      case (bytes)
        1: return 2'd0;
        2: return 2'd1;
        4: return 2'd2;
        default: return 2'd3;
      endcase
    endfunction

    // Register value; a single level may be written as code 0, which reads as 1
    function bit [31:0] entry();
      bit [31:0] value;
      value = 0;
      value[1:0] = zero_levels_code ? 2'd0 : 2'(levels);
      value[3:2] = 2'(fields - 1);
      for (int f = 0; f < fields; f++)
        value[4 + 2 * f +: 2] = width_code(width[f]);
      return value;
    endfunction

    function int regions();
      return (fields == 1) ? 1 : (fields == 2) ? 2 : 4;
    endfunction

    // Credits of a window after a credit reset; windows the schema does not use get none
    function int capacity(int window);
      if (window < 3)
        return (window < levels) ? 32 : 0;
      if (window < 3 + fields)
        return 32 / regions();
      return 0;
    endfunction

    function string describe();
      return $sformatf("D=%0d F=%0d w=%0d/%0d/%0d/%0d", levels, fields, width[0], width[1], width[2], width[3]);
    endfunction
  endclass

  // One list level of a column: offsets and validity of lists base, base+1, ...
  class rfl_level;
    longint unsigned base;
    int unsigned offset[$];
    bit valid[$];

    function new(longint unsigned base = 0, int unsigned first_child = 0);
      this.base = base;
      offset.push_back(first_child);
    endfunction

    function int unsigned lists();
      return offset.size() - 1;
    endfunction

    function void push(int unsigned children, bit is_valid);
      offset.push_back(offset[offset.size() - 1] + children);
      valid.push_back(is_valid);
    endfunction

    function bit has_entry(longint unsigned j);
      return j >= base && j - base < longint'(offset.size());
    endfunction

    function bit has_list(longint unsigned j);
      return j >= base && j - base < longint'(valid.size());
    endfunction

    function int unsigned entry(longint unsigned j);
      return offset[j - base];
    endfunction

    function void set_entry(longint unsigned j, int unsigned value);
      offset[j - base] = value;
    endfunction

    function bit list_valid(longint unsigned j);
      return valid[j - base];
    endfunction

    function int unsigned last_entry();
      return offset[offset.size() - 1];
    endfunction
  endclass

  // Leaf values of one struct field
  class rfl_field;
    longint unsigned value[$];

    function void push(longint unsigned v);
      value.push_back(v);
    endfunction
  endclass

  // Per-level shape of a random column
  class rfl_shape;
    int min_length[3];
    int max_length[3];
    int null_percent[3];
    int null_keeps_percent[3];

    function new();
      for (int level = 0; level < 3; level++) begin
        min_length[level] = 0;
        max_length[level] = 4;
        null_percent[level] = 0;
        null_keeps_percent[level] = 0;
      end
    endfunction

    function void set(int level, int min_length, int max_length, int null_percent = 0, int null_keeps_percent = 0);
      this.min_length[level] = min_length;
      this.max_length[level] = max_length;
      this.null_percent[level] = null_percent;
      this.null_keeps_percent[level] = null_keeps_percent;
    endfunction
  endclass

  // A column from its first row on. Indices are absolute, as in the headers.
  class rfl_column;
    rfl_schema schema;
    rfl_level level[3];
    rfl_field field[4];
    longint unsigned leaf_base;
    int bad_level;
    longint unsigned bad_index;
    longint unsigned salt;

    // Bases: absolute index of the first row, of the first list of levels 1 and 2, of the first leaf
    function new(rfl_schema schema, longint unsigned row_base = 0, longint unsigned base1 = 0,
                 longint unsigned base2 = 0, longint unsigned leaf_base = 0);
      longint unsigned bases[4];
      this.schema = schema;
      bases[0] = row_base;
      bases[1] = base1;
      bases[2] = base2;
      bases[3] = leaf_base;
      bases[schema.levels] = leaf_base;
      for (int l = 0; l < 3; l++)
        level[l] = new(bases[l], 32'(bases[l + 1]));
      for (int f = 0; f < 4; f++)
        field[f] = new();
      this.leaf_base = leaf_base;
      bad_level = -1;
      bad_index = 0;
      salt = scramble(row_base, leaf_base);
    endfunction

    function void push_list(int l, int unsigned children, bit is_valid = 1);
      level[l].push(children, is_valid);
    endfunction

    function longint unsigned leaves_needed();
      return longint'(level[schema.levels - 1].last_entry()) - leaf_base;
    endfunction

    // Leaves for every element that the deepest level refers to
    function void fill_leaves(rfl_random rng);
      longint unsigned total;
      longint unsigned v;
      total = leaves_needed();
      for (int f = 0; f < schema.fields; f++)
        while (field[f].value.size() < total) begin
          v = rng.next();
          if (schema.width[f] < 8)
            v = v & ((64'd1 << (8 * schema.width[f])) - 1);
          field[f].push(v);
        end
    endfunction

    // Random lists: rows at level 0, then every child list that the level above needs
    function void fill_random(rfl_random rng, int rows, rfl_shape shape);
      for (int l = 0; l < schema.levels; l++) begin
        longint unsigned wanted;
        wanted = (l == 0) ? longint'(rows) : longint'(level[l - 1].last_entry()) - level[l].base;
        while (level[l].lists() < wanted) begin
          bit is_valid;
          int unsigned children;
          is_valid = !rng.chance(shape.null_percent[l]);
          children = 32'(rng.range(shape.min_length[l], shape.max_length[l]));
          if (!is_valid && !rng.chance(shape.null_keeps_percent[l]))
            children = 0;
          push_list(l, children, is_valid);
        end
      end
      fill_leaves(rng);
    endfunction

    // Offset entry as sent: the column's value, or filler outside the column
    function int unsigned entry_word(int l, longint unsigned j);
      if (l < schema.levels && level[l].has_entry(j))
        return level[l].entry(j);
      return 32'(scramble(salt + 64'(l), j));
    endfunction

    function bit validity_bit(int l, longint unsigned j);
      if (l < schema.levels && level[l].has_list(j))
        return level[l].list_valid(j);
      return 1'(scramble(salt + 64'(l) + 8, j));
    endfunction

    // Leaf word of element e in field f: the value in its low bytes, filler above and outside the column
    function longint unsigned leaf_word(int f, longint unsigned e);
      longint unsigned filler;
      longint unsigned mask;
      filler = scramble(salt + 64'(f) + 16, e);
      if (e < leaf_base || e - leaf_base >= field[f].value.size())
        return filler;
      if (schema.width[f] == 8)
        return field[f].value[e - leaf_base];
      mask = (64'd1 << (8 * schema.width[f])) - 1;
      return (field[f].value[e - leaf_base] & mask) | (filler & ~mask);
    endfunction

    // Mark an entry whose parity check is to fail in the design
    function void mark_bad(int l, longint unsigned j);
      bad_level = l;
      bad_index = j;
    endfunction

    function bit entry_readable(int l, longint unsigned j);
      if (!level[l].has_entry(j))
        return 0;
      return !(bad_level == l && bad_index == j);
    endfunction
  endclass

  class rfl_record;
    longint unsigned row;
    int lane;
    int unsigned flags;
    byte unsigned data[$];

    function int unsigned length();
      return data.size();
    endfunction

    function int beats();
      return (data.size() + 31) / 32;
    endfunction

    function bit [31:0] keep(int beat);
      int remainder;
      if (beat < beats() - 1)
        return '1;
      remainder = data.size() % 32;
      if (remainder == 0)
        return '1;
      return (32'd1 << remainder) - 1;
    endfunction

    function byte unsigned data_byte(int index);
      return (index < data.size()) ? data[index] : 8'h00;
    endfunction

    function void put32(int unsigned value);
      for (int i = 0; i < 4; i++)
        data.push_back(8'(value >> (8 * i)));
    endfunction

    function void set32(int index, int unsigned value);
      for (int i = 0; i < 4; i++)
        data[index + i] = 8'(value >> (8 * i));
    endfunction

    function string describe();
      return $sformatf("row %0d lane %0d B=%0d flags=%0d", row, lane, data.size(), flags);
    endfunction
  endclass

  class rfl_beat;
    int kind;
    int index;
    bit [255:0] data;
    int lane;

    function new(int kind = 0, int index = 0, bit [255:0] data = '0);
      this.kind = kind;
      this.index = index;
      this.data = data;
      lane = 0;
    endfunction

    // Credit window that the beat needs, or -1
    function int window();
      if (kind == KindOffsets)
        return index;
      if (kind == KindLeaves)
        return 3 + index;
      return -1;
    endfunction

    function bit [3:0] user();
      return {2'(kind), 2'(index)};
    endfunction

    function string describe();
      return $sformatf("kind %0d index %0d lane %0d", kind, index, lane);
    endfunction
  endclass

  class rfl_beat_queue;
    rfl_beat items[$];

    function void push(rfl_beat b);
      items.push_back(b);
    endfunction

    function rfl_beat pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function rfl_beat head();
      return items[0];
    endfunction
  endclass

  class rfl_plan;
    rfl_beat_queue stream[7];

    function new();
      for (int s = 0; s < 7; s++)
        stream[s] = new();
    endfunction

    function int beats();
      int total;
      total = 0;
      for (int s = 0; s < 7; s++)
        total += stream[s].size();
      return total;
    endfunction
  endclass

  // Walks rows depth first and writes their records
  class rfl_walker;
    rfl_column column;
    rfl_record record;
    bit failed;

    // Ends of the offset entries and leaf elements in the windows. A walk that needs one at or past them
    // is an offset error, since the lane ends such a group once its next header waits.
    longint unsigned entry_window_end[3];
    longint unsigned leaf_window_end;

    function new(rfl_column column);
      this.column = column;
      for (int l = 0; l < 3; l++)
        entry_window_end[l] = '1;
      leaf_window_end = '1;
    endfunction

    // Muted leaves are read from the window too
    local function void leaf(longint unsigned e, bit muted);
      if (e >= leaf_window_end) begin
        failed = 1;
        return;
      end
      if (muted)
        return;
      for (int f = 0; f < column.schema.fields; f++)
        for (int i = 0; i < column.schema.width[f]; i++)
          record.data.push_back(8'(column.leaf_word(f, e) >> (8 * i)));
    endfunction

    // Reads the start and end entries of list j; 0 on an offset error
    local function bit bounds(int l, longint unsigned j, output longint unsigned first,
                              output longint unsigned last);
      first = 0;
      last = 0;
      if (j + 1 >= entry_window_end[l])
        return 0;
      if (!column.entry_readable(l, j) || !column.entry_readable(l, j + 1))
        return 0;
      first = column.level[l].entry(j);
      last = column.level[l].entry(j + 1);
      return last >= first;
    endfunction

    local function void open(int l, longint unsigned j, longint unsigned first, longint unsigned last, bit muted);
      if (!muted)
        record.put32(column.level[l].list_valid(j) ? 32'(last - first) : NullCount);
    endfunction

    local function void list2(longint unsigned j, bit muted);
      longint unsigned first;
      longint unsigned last;
      bit child_muted;
      if (failed)
        return;
      if (!bounds(2, j, first, last)) begin
        failed = 1;
        return;
      end
      open(2, j, first, last, muted);
      child_muted = muted || !column.level[2].list_valid(j);
      for (longint unsigned k = first; k < last && !failed; k++)
        leaf(k, child_muted);
    endfunction

    local function void list1(longint unsigned j, bit muted);
      longint unsigned first;
      longint unsigned last;
      bit child_muted;
      if (failed)
        return;
      if (!bounds(1, j, first, last)) begin
        failed = 1;
        return;
      end
      open(1, j, first, last, muted);
      child_muted = muted || !column.level[1].list_valid(j);
      for (longint unsigned k = first; k < last && !failed; k++)
        if (column.schema.levels > 2)
          list2(k, child_muted);
        else
          leaf(k, child_muted);
    endfunction

    local function void list0(longint unsigned j);
      longint unsigned first;
      longint unsigned last;
      bit child_muted;
      if (!bounds(0, j, first, last)) begin
        failed = 1;
        return;
      end
      open(0, j, first, last, 0);
      child_muted = !column.level[0].list_valid(j);
      for (longint unsigned k = first; k < last && !failed; k++)
        if (column.schema.levels > 1)
          list1(k, child_muted);
        else
          leaf(k, child_muted);
    endfunction

    // Record of one row; failed is set on an offset error
    function rfl_record row(longint unsigned r, int lane);
      rfl_record result;
      record = new();
      failed = 0;
      record.put32(0);
      record.put32(0);
      list0(r);
      result = new();
      result.row = r;
      result.lane = lane;
      if (failed)
        result.flags = FlagOffsetError;
      else if (record.length() > RecordLimit)
        result.flags = FlagOversize;
      else begin
        result.flags = column.level[0].list_valid(r) ? 0 : FlagNull;
        result.data = record.data;
        result.set32(0, result.length());
        result.set32(4, result.flags);
        return result;
      end
      result.put32(8);
      result.put32(result.flags);
      return result;
    endfunction
  endclass

  // A row group: a slice of a column sent to one lane
  class rfl_group;
    rfl_column column;
    int schema_index;
    longint unsigned first_row;
    int unsigned rows;
    int lane;
    longint unsigned first[3];
    longint unsigned count[3];
    longint unsigned leaf_first;
    longint unsigned leaf_end;
    rfl_record records[$];
    bit abandons;
    int id;

    // Records under the value that a schema write racing the header leaves in the entry, and which were seen
    rfl_record racing[$];
    bit took_racing;

    function new(rfl_column column, int schema_index, longint unsigned first_row, int unsigned rows, int lane = 0);
      this.column = column;
      this.schema_index = schema_index;
      this.first_row = first_row;
      this.rows = rows;
      this.lane = lane;
      id = 0;
      took_racing = 0;
      derive();
      expect_records();
    endfunction

    function int levels();
      return column.schema.levels;
    endfunction

    // First index and list count per level, and the leaf range
    function void derive();
      longint unsigned next_first;
      first[0] = first_row;
      count[0] = rows;
      for (int l = 1; l < 3; l++) begin
        first[l] = 0;
        count[l] = 0;
      end
      for (int l = 0; l < levels(); l++) begin
        next_first = column.level[l].has_entry(first[l]) ? longint'(column.level[l].entry(first[l])) : 0;
        if (l + 1 < levels()) begin
          first[l + 1] = next_first;
          if (count[l] > 0)
            count[l + 1] = longint'(column.level[l].entry(first[l] + count[l])) - next_first;
        end else begin
          leaf_first = next_first;
          leaf_end = (count[l] > 0) ? longint'(column.level[l].entry(first[l] + count[l])) : next_first;
        end
      end
    endfunction

    function void expect_records();
      rfl_walker walker;
      rfl_record record;
      walker = new(column);
      for (int l = 0; l < levels(); l++)
        walker.entry_window_end[l] = entries_sent(l);
      walker.leaf_window_end = leaves_sent();
      records.delete();
      abandons = 0;
      for (int unsigned i = 0; i < rows; i++) begin
        record = walker.row(first_row + i, lane);
        records.push_back(record);
        if (record.flags == FlagOffsetError) begin
          abandons = 1;
          break;
        end
      end
    endfunction

    function void set_lane(int lane);
      this.lane = lane;
      foreach (records[i])
        records[i].lane = lane;
      foreach (racing[i])
        racing[i].lane = lane;
    endfunction

    // The same rows read with another schema of the same levels and fields
    function void race(rfl_schema other);
      rfl_column shadow;
      rfl_group twin;
      shadow = new(other, column.level[0].base, column.level[1].base, column.level[2].base, column.leaf_base);
      shadow.level = column.level;
      shadow.field = column.field;
      shadow.salt = column.salt;
      twin = new(shadow, schema_index, first_row, rows, lane);
      racing = twin.records;
    endfunction

    // Reserved bits carry filler, since the design must ignore them. A start field of a level that the
    // schema lacks repeats the next start, which equals the level-0 offset of the first row.
    function bit [255:0] header();
      bit [255:0] data;
      for (int i = 0; i < 4; i++)
        data[64 * i +: 64] = scramble(column.salt + 64'd32, first_row + 64'(i));
      data[31:0] = 32'(first_row);
      data[47:32] = 16'(rows);
      data[51:48] = 4'(schema_index);
      data[95:64] = 32'((levels() > 1) ? first[1] : leaf_first);
      data[127:96] = 32'((levels() > 2) ? first[2] : leaf_first);
      data[159:128] = 32'(leaf_first);
      return data;
    endfunction

    function rfl_beat header_beat();
      rfl_beat b;
      b = new(KindHeader, 0, header());
      b.lane = lane;
      return b;
    endfunction

    function rfl_beat offset_beat(int l, longint unsigned b);
      rfl_beat result;
      bit [255:0] data;
      for (int i = 0; i < 8; i++)
        data[32 * i +: 32] = column.entry_word(l, 8 * b + i);
      result = new(KindOffsets, l, data);
      result.lane = lane;
      return result;
    endfunction

    function rfl_beat validity_beat(int l, longint unsigned block);
      rfl_beat result;
      bit [255:0] data;
      for (int i = 0; i < 256; i++)
        data[i] = column.validity_bit(l, 256 * block + i);
      result = new(KindValidity, l, data);
      result.lane = lane;
      return result;
    endfunction

    function rfl_beat leaf_beat(int f, longint unsigned b);
      rfl_beat result;
      bit [255:0] data;
      for (int i = 0; i < 4; i++)
        data[64 * i +: 64] = column.leaf_word(f, 4 * b + longint'(i));
      result = new(KindLeaves, f, data);
      result.lane = lane;
      return result;
    endfunction

    // End of the entries of a level that the group's offset beats carry, past its closing entry to the end of
    // the last beat
    function longint unsigned entries_sent(int l);
      if (count[l] == 0 || (first[l] + count[l]) / 8 < first[l] / 8)
        return first[l];
      return 8 * ((first[l] + count[l]) / 8 + 1);
    endfunction

    // End of the leaf elements that the group's leaf beats carry
    function longint unsigned leaves_sent();
      if (leaf_end == leaf_first || (leaf_end - 1) / 4 < leaf_first / 4)
        return leaf_first;
      return 4 * ((leaf_end - 1) / 4 + 1);
    endfunction

    // Offsets of a level from the beat holding its first entry, each block's validity ahead of its offsets
    function void plan_level(int l, rfl_beat_queue stream);
      longint unsigned first_beat;
      longint unsigned last_beat;
      longint signed block;
      if (count[l] == 0)
        return;
      first_beat = first[l] / 8;
      last_beat = (first[l] + count[l]) / 8;
      block = -1;
      for (longint unsigned b = first_beat; b <= last_beat; b++) begin
        if (longint'(b / 32) != block) begin
          block = longint'(b / 32);
          stream.push(validity_beat(l, longint'(block)));
        end
        stream.push(offset_beat(l, b));
      end
    endfunction

    // Leaves from the four-word beat holding the group's first leaf, one leaf per word
    function void plan_field(int f, rfl_beat_queue stream);
      if (leaf_end == leaf_first)
        return;
      for (longint unsigned b = leaf_first / 4; b <= (leaf_end - 1) / 4; b++)
        stream.push(leaf_beat(f, b));
    endfunction

    // Data beats by stream: 0-2 validity and offsets of a level, 3-6 leaves of a field
    function rfl_plan plan();
      rfl_plan result;
      result = new();
      for (int l = 0; l < levels(); l++)
        plan_level(l, result.stream[l]);
      for (int f = 0; f < column.schema.fields; f++)
        plan_field(f, result.stream[3 + f]);
      return result;
    endfunction

    // How often a 32-bit value is written as an offset entry when the group is sent
    function int offset_word_uses(int unsigned value);
      rfl_plan streams;
      rfl_beat b;
      int uses;
      streams = plan();
      uses = 0;
      for (int s = 0; s < 3; s++)
        for (int i = 0; i < streams.stream[s].size(); i++) begin
          b = streams.stream[s].items[i];
          if (b.kind == KindOffsets)
            for (int k = 0; k < 8; k++)
              if (b.data[32 * k +: 32] == value)
                uses++;
        end
      return uses;
    endfunction

    function int output_beats();
      int total;
      total = 0;
      foreach (records[i])
        total += records[i].beats();
      return total;
    endfunction

    function string describe();
      return $sformatf("group %0d lane %0d rows %0d+%0d schema %0d (%s) S1=%0d S2=%0d E=%0d..%0d",
                       id, lane, first_row, rows, schema_index, column.schema.describe(),
                       first[1], first[2], leaf_first, leaf_end);
    endfunction
  endclass

endpackage
