// Transaction-level reference model of the merger, fed from the block's ports
package merger_reference_pkg;

  localparam longint TIME_RANGE = 64'd1 << 24;
  localparam longint HALF_RANGE = 64'd1 << 23;
  localparam longint OVERDUE_AGE = 64'd1 << 22;
  localparam longint DELAY_LIMIT = (64'd1 << 21) - 1;
  localparam int LINKS = 8;
  localparam int SLOTS = 128;
  localparam int SURE_SOURCES = 24;
  localparam int MAX_SOURCES = 48;

  // The specification bounds none of these, so they are set wide; a tighter
  // value would turn a legitimate pipeline difference into a false failure.
  localparam int VISIBLE_MIN = 4;
  localparam int VISIBLE_MAX = 24;
  localparam int VISIBLE_JITTER = 6;
  localparam int GRANT_TO_BEAT_MIN = 4;
  localparam int REGISTER_WINDOW = 16;
  localparam int KEY_CHECK_LAG = 2;
  localparam int FROZEN_CYCLES = 200;
  localparam longint STALE_AGE = (64'd1 << 22) - (64'd1 << 20);
  localparam int REFUSAL_REACH = 24;

  // Last link beat to first mapper beat, at least. A cell joins its queue three cycles after its
  // last beat (the link input register, the last word's cycle in its write buffer and its SRAM
  // write), the select takes it six cycles after the join, and its first beat follows in seven.
  localparam int ARRIVAL_TO_BEAT_MIN = 16;

  typedef enum int {
    COPY_ACCEPTED,
    COPY_MAYBE_BAD,
    COPY_BAD_KEY,
    COPY_OVERFLOW,
    COPY_MAYBE_OVERFLOW
  } copy_state_t;

  typedef struct {
    int link;
    longint sop_cycle;
    longint arrival;
    logic [63:0] header;
    logic [511:0] payload;
    copy_state_t state;
  } cell_copy_t;

  typedef struct {
    longint cycle;
    longint value;
  } change_t;

  typedef struct {
    longint key;
    longint time_stamp;
    longint first_beat;
    longint arrival;
    logic [63:0] header;
    logic [511:0] payload;
    bit settled;
  } play_t;

  class key_record;
    longint key;
    longint time_stamp;
    int source;
    cell_copy_t copies[$];
  endclass

  function automatic longint make_key(longint time_stamp, int source);
    return time_stamp * 64 + longint'(source);
  endfunction

  function automatic string key_text(longint key);
    return $sformatf("(ts %06h, src %0d)", (key / 64) % TIME_RANGE, key % 64);
  endfunction

  class merger_reference;

    // Reporting
    int errors;

    // Fabric time per cycle, and register values from the cycle they were written
    longint cycle;
    longint fabric[$];
    change_t delay_changes[$];
    change_t enable_changes[$];
    longint epoch_start;
    int epoch;

    // Register shadows
    longint delay_now;
    bit enable_now;

    // Link receivers
    bit in_cell[LINKS];
    int beat_count[LINKS];
    cell_copy_t building[LINKS];
    int credits[LINKS];
    longint last_discard[LINKS];
    longint refusal_until[LINKS];
    longint last_early_cut[LINKS];
    longint tail_key[LINKS][64];
    longint tail_time[LINKS][64];
    bit tail_valid[LINKS][64];
    cell_copy_t finishing[$];

    // Cells and plays
    key_record records[longint];
    play_t plays[$];
    int play_of_key[longint];

    // Mapper port
    bit previous_valid;
    bit previous_ready;
    bit previous_last;
    logic [255:0] previous_data;
    logic [63:0] previous_header;
    bit have_first_word;
    longint first_word_cycle;
    logic [63:0] first_header;
    logic [255:0] first_data;

    // Expected counters since the last reset or clear
    int malformed[LINKS];
    int bad_key_low[LINKS];
    int bad_key_high[LINKS];
    int overflow_low[LINKS];
    int overflow_high[LINKS];
    int complete_cells[LINKS];
    int duplicate_low;
    int duplicate_high;
    int late_low;
    int late_high;
    int played_count;
    int must_play_checked;
    int ambiguous_copies;
    longint fastest_play;

    function new();
      errors = 0;
      cycle = -1;
      fastest_play = -1;
      epoch = 0;
      epoch_start = 0;
      delay_now = 0;
      enable_now = 0;
      delay_changes.push_back('{0, 0});
      enable_changes.push_back('{0, 0});
      clear_links();
      clear_counters();
      clear_mapper();
    endfunction

    function void report(string message);
      errors++;
      $error("cycle %0d: %s", cycle, message);
    endfunction

    function void clear_links();
      for (int i = 0; i < LINKS; i++) begin
        in_cell[i] = 0;
        beat_count[i] = 0;
        credits[i] = 0;
        last_discard[i] = -1000;
        refusal_until[i] = -1;
        last_early_cut[i] = -1000;
        for (int s = 0; s < 64; s++)
          tail_valid[i][s] = 0;
      end
      finishing.delete();
    endfunction

    function void clear_counters();
      for (int i = 0; i < LINKS; i++) begin
        malformed[i] = 0;
        bad_key_low[i] = 0;
        bad_key_high[i] = 0;
        overflow_low[i] = 0;
        overflow_high[i] = 0;
        complete_cells[i] = 0;
      end
      duplicate_low = 0;
      duplicate_high = 0;
      late_low = 0;
      late_high = 0;
      played_count = 0;
    endfunction

    function void clear_mapper();
      previous_valid = 0;
      previous_ready = 0;
      have_first_word = 0;
    endfunction

    // History lookups

    function longint fabric_at(longint at);
      if (fabric.size() == 0)
        return 0;
      if (at < 0)
        return fabric[0];
      if (at >= fabric.size())
        return fabric[fabric.size() - 1];
      return fabric[at];
    endfunction

    function longint delay_at(longint at);
      for (int i = delay_changes.size() - 1; i > 0; i--)
        if (delay_changes[i].cycle <= at)
          return delay_changes[i].value;
      return delay_changes[0].value;
    endfunction

    function bit enable_at(longint at);
      for (int i = enable_changes.size() - 1; i > 0; i--)
        if (enable_changes[i].cycle <= at)
          return enable_changes[i].value != 0;
      return enable_changes[0].value != 0;
    endfunction

    function longint delay_low(longint at);
      longint early;
      longint late;
      late = delay_at(at);
      early = delay_at(at - REGISTER_WINDOW);
      return (early < late) ? early : late;
    endfunction

    function bit enable_possible(longint at);
      return enable_at(at) || enable_at(at - REGISTER_WINDOW);
    endfunction

    function bit frozen_since(longint from);
      if (enable_at(from - REGISTER_WINDOW))
        return 0;
      foreach (enable_changes[i])
        if (enable_changes[i].value != 0 && enable_changes[i].cycle > from - REGISTER_WINDOW)
          return 0;
      return 1;
    endfunction

    // Fabric time as seen on a 24-bit field, unwrapped near a given cycle
    function longint unwrap(logic [23:0] stamp, longint at);
      longint now;
      longint behind;
      now = fabric_at(at);
      behind = (now - longint'(stamp)) % TIME_RANGE;
      if (behind < 0)
        behind += TIME_RANGE;
      if (behind < HALF_RANGE)
        return now - behind;
      return now + (TIME_RANGE - behind);
    endfunction

    // Earliest cycle at which a key could first be granted: register values only
    // change at a write and once more a register window later
    function longint start_bound(longint time_stamp, longint from = -1);
      longint points[$];
      longint low;
      longint high;
      longint middle;
      longint delay;
      if (from < epoch_start)
        from = epoch_start;
      points.push_back(from);
      foreach (delay_changes[i]) begin
        points.push_back(delay_changes[i].cycle);
        points.push_back(delay_changes[i].cycle + REGISTER_WINDOW);
      end
      foreach (enable_changes[i]) begin
        points.push_back(enable_changes[i].cycle);
        points.push_back(enable_changes[i].cycle + REGISTER_WINDOW);
      end
      points.push_back(cycle + 1);
      points.sort();
      for (int i = 0; i + 1 < points.size(); i++) begin
        if (points[i] < from || points[i] == points[i + 1] || !enable_possible(points[i]))
          continue;
        delay = delay_low(points[i]);
        if (fabric_at(points[i + 1] - 2) - time_stamp < delay)
          continue;
        low = points[i];
        high = points[i + 1] - 1;
        while (low < high) begin
          middle = (low + high) / 2;
          if (fabric_at(middle - 1) - time_stamp >= delay)
            high = middle;
          else
            low = middle + 1;
        end
        return low;
      end
      return cycle + 1;
    endfunction

    // Cycle bookkeeping

    function void begin_cycle(longint fabric_time);
      cycle++;
      if (fabric.size() > 0 && fabric_time < fabric[fabric.size() - 1])
        report("fabric time went back");
      fabric.push_back(fabric_time);
      judge_finished();
    endfunction

    function void core_reset();
      epoch++;
      records.delete();
      plays.delete();
      play_of_key.delete();
      clear_links();
      clear_counters();
      clear_mapper();
      delay_now = 0;
      enable_now = 0;
      epoch_start = cycle;
      delay_changes.delete();
      enable_changes.delete();
      delay_changes.push_back('{cycle, 0});
      enable_changes.push_back('{cycle, 0});
    endfunction

    function void register_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] response);
      logic [31:0] merged;
      if (address == 12'h000) begin
        if (strobe[0])
          enable_now = data[0];
      end
      else if (address == 12'h004 && response == 2'b00) begin
        merged = 32'(delay_now);
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            merged[8*b +: 8] = data[8*b +: 8];
        delay_now = longint'(merged);
      end
      if (delay_now != delay_changes[delay_changes.size() - 1].value)
        delay_changes.push_back('{cycle, delay_now});
      if (longint'(enable_now) != enable_changes[enable_changes.size() - 1].value)
        enable_changes.push_back('{cycle, longint'(enable_now)});
    endfunction

    // Link receiver

    function void link_credit(int link);
      credits[link]++;
      if (credits[link] > SLOTS)
        report($sformatf("link %0d got a credit beyond %0d free slots", link, SLOTS));
    endfunction

    function void link_beat(int link, bit sop, logic [63:0] data);
      bit in_cell_before;
      int beat_count_before;
      in_cell_before = in_cell[link];
      beat_count_before = beat_count[link];
      if (sop) begin
        if (in_cell[link]) begin
          malformed[link]++;
          last_discard[link] = cycle;
        end
        in_cell[link] = 1;
        beat_count[link] = 1;
        building[link].link = link;
        building[link].sop_cycle = cycle;
        building[link].header = data;
        building[link].payload = '0;
        building[link].state = COPY_ACCEPTED;
        if (credits[link] > 0) begin
          credits[link]--;
        end
        else if (frozen_since(cycle - FROZEN_CYCLES) && cycle - last_discard[link] > FROZEN_CYCLES) begin
          building[link].state = COPY_OVERFLOW;
        end
        else begin
          building[link].state = COPY_MAYBE_OVERFLOW;
          credits[link]--;
        end

        // A cell that cuts one holding payload writes beat 1 early, and while its slice plays
        // at full rate that write, or one of a cell close behind, may find its buffer full
        if (in_cell_before && beat_count_before >= 2)
          last_early_cut[link] = cycle;
        if (building[link].state == COPY_ACCEPTED && cycle <= refusal_until[link] &&
            cycle - last_early_cut[link] <= REFUSAL_REACH)
          building[link].state = COPY_MAYBE_OVERFLOW;
        return;
      end

      if (!in_cell[link]) begin
        malformed[link]++;
        return;
      end

      building[link].payload[64*(beat_count[link]-1) +: 64] = data;
      beat_count[link]++;
      if (beat_count[link] == 9) begin
        in_cell[link] = 0;
        building[link].arrival = cycle;
        complete_cells[link]++;
        finishing.push_back(building[link]);
      end
    endfunction

    // Refused writes are allowed on a link until a given cycle
    function void allow_refusal(int link, longint last_cycle);
      refusal_until[link] = last_cycle;
    endfunction

    // Key checks wait a few cycles so that the fabric time the slice used is known
    function void judge_finished();
      while (finishing.size() > 0 && finishing[0].arrival + KEY_CHECK_LAG <= cycle) begin
        judge_copy(finishing.pop_front());
      end
    endfunction

    function void judge_copy(cell_copy_t copy);
      longint slice_time;
      longint stamp;
      longint key;
      int source;
      bit sure_bad;
      bit maybe_bad;
      int link;
      key_record record;

      link = copy.link;
      source = int'(copy.header[29:24]);
      slice_time = fabric_at(copy.sop_cycle - 1);
      stamp = unwrap(copy.header[23:0], copy.sop_cycle - 1);
      key = make_key(stamp, source);
      sure_bad = 0;
      maybe_bad = 0;

      if (copy.state == COPY_OVERFLOW) begin
        overflow_low[link]++;
        overflow_high[link]++;
        return;
      end

      // Source range
      if (source >= MAX_SOURCES)
        sure_bad = 1;
      else if (source >= SURE_SOURCES)
        maybe_bad = 1;

      // Timestamp window, against the fabric time of the cycle before the header
      if (stamp > slice_time || slice_time - stamp >= OVERDUE_AGE)
        sure_bad = 1;

      // Order within the source
      if (!sure_bad && tail_valid[link][source] && key <= tail_key[link][source]) begin
        if (tail_held(link, source))
          sure_bad = 1;
        else
          maybe_bad = 1;
      end

      if (copy.state == COPY_MAYBE_OVERFLOW) begin
        overflow_high[link]++;
        maybe_bad = 1;
      end

      if (sure_bad) begin
        bad_key_low[link]++;
        bad_key_high[link]++;
        last_discard[link] = cycle;
        return;
      end

      if (maybe_bad) begin
        bad_key_high[link]++;
        copy.state = COPY_MAYBE_BAD;
        ambiguous_copies++;
      end
      else begin
        tail_valid[link][source] = 1;
        tail_key[link][source] = key;
        tail_time[link][source] = copy.arrival;
      end

      if (!records.exists(key)) begin
        record = new();
        record.key = key;
        record.time_stamp = stamp;
        record.source = source;
        records[key] = record;
      end
      records[key].copies.push_back(copy);
    endfunction

    // The tail cell is surely still queued when nothing could have granted it
    function bit tail_held(int link, int source);
      longint stamp;
      stamp = tail_key[link][source] / 64;
      if (frozen_since(tail_time[link][source]))
        return 1;
      if (fabric_at(cycle) - stamp < delay_low(cycle) && (plays.size() == 0 || plays[plays.size() - 1].key < tail_key[link][source]))
        return 1;
      return 0;
    endfunction

    // Mapper port

    function void mapper_cycle(bit valid, bit ready, bit last, logic [255:0] data, logic [63:0] header);
      bit repeated;

      if (!valid && (data !== '0 || header !== '0 || last !== 1'b0))
        report("mapper data, header or last not zero while valid is low");

      if (previous_valid && !previous_ready) begin
        if (!valid)
          report("mapper_valid withdrawn before the beat was taken");
        else if (data !== previous_data || header !== previous_header || last !== previous_last)
          report("mapper beat changed while waiting for ready");
      end
      repeated = previous_valid && !previous_ready;

      if (valid && !repeated) begin
        if (!last) begin
          if (have_first_word)
            report("mapper first word followed by another first word");
          have_first_word = 1;
          first_word_cycle = cycle;
          first_header = header;
          first_data = data;
        end
        else begin
          if (!have_first_word)
            report("mapper last word without a first word");
          else if (header !== first_header)
            report("mapper header differs between the two words of a cell");
          else
            check_play(first_header, {data, first_data}, first_word_cycle);
          have_first_word = 0;
        end
      end

      previous_valid = valid;
      previous_ready = ready;
      previous_last = last;
      previous_data = data;
      previous_header = header;
    endfunction

    function void check_play(logic [63:0] header, logic [511:0] payload, longint first_beat);
      longint stamp;
      longint key;
      longint grant_latest;
      longint top_time;
      int match;
      play_t play;
      play_t previous;

      stamp = unwrap(header[23:0], first_beat);
      key = make_key(stamp, int'(header[29:24]));

      // A cell that waited in the output buffer through a long stall can be
      // more than half the timestamp range old by the time it leaves
      if (!records.exists(key) && records.exists(key - TIME_RANGE * 64)) begin
        stamp -= TIME_RANGE;
        key -= TIME_RANGE * 64;
      end
      if (!records.exists(key)) begin
        report($sformatf("played cell %s was never sent", key_text(key)));
        return;
      end

      match = -1;
      foreach (records[key].copies[i])
        if (records[key].copies[i].header === header && records[key].copies[i].payload === payload)
          match = i;
      if (match < 0) begin
        report($sformatf("played cell %s differs from every copy sent", key_text(key)));
        return;
      end

      if (play_of_key.exists(key) && !plays[play_of_key[key]].settled) begin
        report($sformatf("cell %s played twice", key_text(key)));
        return;
      end

      // A key old enough for the last played key to be forgotten is itself
      // dropped as late, so played keys increase even across a long idle time
      if (plays.size() > 0) begin
        previous = plays[plays.size() - 1];
        if (key <= previous.key)
          report($sformatf("played key %s does not follow the last played key %s", key_text(key), key_text(previous.key)));
      end

      top_time = earliest_top_time(earliest_arrival(records[key]));
      if (top_time - stamp >= OVERDUE_AGE)
        report($sformatf("cell %s played, but it was 2^22 ticks behind the top's fabric time %06h before it could be granted",
                         key_text(key), top_time % TIME_RANGE));

      // A cell joins its queue only once all its words are in the SRAMs
      if (first_beat - earliest_arrival(records[key]) < ARRIVAL_TO_BEAT_MIN)
        report($sformatf("cell %s played %0d cycles after its last link beat, at least %0d expected",
                         key_text(key), first_beat - earliest_arrival(records[key]), ARRIVAL_TO_BEAT_MIN));
      if (fastest_play < 0 || first_beat - earliest_arrival(records[key]) < fastest_play)
        fastest_play = first_beat - earliest_arrival(records[key]);

      grant_latest = first_beat - GRANT_TO_BEAT_MIN;
      if (fabric_at(grant_latest - 1) - stamp < delay_low(grant_latest))
        report($sformatf("cell %s played before it was due (fabric time %06h, delay %0d)",
                         key_text(key), fabric_at(grant_latest - 1) % TIME_RANGE, delay_low(grant_latest)));

      play.key = key;
      play.time_stamp = stamp;
      play.first_beat = first_beat;
      play.arrival = earliest_arrival(records[key]);
      play.header = header;
      play.payload = payload;
      play.settled = 0;
      plays.push_back(play);
      play_of_key[key] = plays.size() - 1;
    endfunction

    // The top's fabric time in the first cycle that could grant a copy
    function longint earliest_top_time(longint arrival);
      return fabric_at(arrival + VISIBLE_MIN - 1);
    endfunction

    // Outcome of every buffered copy, once the block has drained

    function longint earliest_arrival(key_record record);
      longint arrival;
      arrival = record.copies[0].arrival;
      foreach (record.copies[i])
        if (record.copies[i].arrival < arrival)
          arrival = record.copies[i].arrival;
      return arrival;
    endfunction

    // 0 duplicate, 1 late, 2 either. A copy is a duplicate when it was seen
    // before the next played key could be granted; two copies pass through
    // identical slice pipelines, so their arrivals order them within a jitter.
    // A copy that reaches the top 2^22 ticks old is late whatever was played.
    function int dropped_as(longint arrival, int play_index);
      int next;
      longint stamp;
      stamp = plays[play_index].time_stamp;
      if (earliest_top_time(arrival) - stamp >= OVERDUE_AGE)
        return 1;
      if (fabric_at(start_bound(stamp, arrival) + VISIBLE_MAX) - stamp >= OVERDUE_AGE)
        return 2;
      next = play_index + 1;
      if (next >= plays.size())
        return 0;
      if (arrival + VISIBLE_MAX <= start_bound(plays[next].time_stamp, plays[next].arrival + VISIBLE_MIN))
        return 0;
      if (arrival + VISIBLE_JITTER <= plays[next].arrival)
        return 0;
      if (arrival + VISIBLE_MIN > plays[next].first_beat - GRANT_TO_BEAT_MIN)
        return 1;
      return 2;
    endfunction

    function void count_drop(int outcome, bit sure);
      if (outcome == 0) begin
        duplicate_high++;
        if (sure)
          duplicate_low++;
      end
      else if (outcome == 1) begin
        late_high++;
        if (sure)
          late_low++;
      end
      else begin
        duplicate_high++;
        late_high++;
        ambiguous_copies++;
      end
    endfunction

    function bit must_play(key_record record);
      longint visible;
      longint start;
      bit any;
      any = 0;
      visible = 0;
      foreach (record.copies[i])
        if (record.copies[i].state == COPY_ACCEPTED) begin
          if (!any || record.copies[i].arrival + VISIBLE_MAX < visible)
            visible = record.copies[i].arrival + VISIBLE_MAX;
          any = 1;
        end
      if (!any)
        return 0;
      if (fabric_at(cycle) - record.time_stamp >= STALE_AGE)
        return 0;
      start = start_bound(record.time_stamp);
      if (start > cycle)
        return 0;
      return visible <= start;
    endfunction

    function void settle();
      int index;
      int played_copy;
      longint earliest;
      foreach (records[key]) begin
        key_record record;
        record = records[key];
        if (start_bound(record.time_stamp) > cycle)
          report($sformatf("cell %s is not yet due where the block should have drained", key_text(key)));
        index = play_of_key.exists(key) ? play_of_key[key] : -1;
        played_copy = -1;

        if (index >= 0 && !plays[index].settled) begin
          earliest = 0;
          foreach (record.copies[i])
            if (record.copies[i].header === plays[index].header && record.copies[i].payload === plays[index].payload)
              if (played_copy < 0 || record.copies[i].arrival < earliest) begin
                played_copy = i;
                earliest = record.copies[i].arrival;
              end
          plays[index].settled = 1;
          played_count++;
          if (record.copies[played_copy].state == COPY_MAYBE_BAD)
            bad_key_high[record.copies[played_copy].link]--;
        end
        else if (index < 0) begin
          must_play_checked++;
          if (must_play(record))
            report($sformatf("cell %s reached the block in time but was never played", key_text(key)));
        end

        foreach (record.copies[i]) begin
          if (i == played_copy)
            continue;
          if (index >= 0)
            count_drop(dropped_as(record.copies[i].arrival, index), record.copies[i].state == COPY_ACCEPTED);
          else
            count_drop(1, record.copies[i].state == COPY_ACCEPTED);
        end
      end
      records.delete();
    endfunction

    function void counters_cleared();
      clear_counters();
    endfunction

    function int outstanding_records();
      return records.size();
    endfunction

    // Register checks against the expected counters

    function void check_range(string name, longint value, longint low, longint high);
      if (value < low || value > high)
        report($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    endfunction

    function void check_counters(int duplicate, int late, int malformed_read[LINKS], int bad_key_read[LINKS],
                                 int overflow_read[LINKS], int bad_grant_read[LINKS]);
      longint accepted;
      accepted = 0;
      check_range("DUPLICATE_COUNT", duplicate, duplicate_low, duplicate_high);
      check_range("LATE_COUNT", late, late_low, late_high);
      for (int k = 0; k < LINKS; k++) begin
        check_range($sformatf("MALFORMED_COUNT[%0d]", k), malformed_read[k], malformed[k], malformed[k]);
        check_range($sformatf("BAD_KEY_COUNT[%0d]", k), bad_key_read[k], bad_key_low[k], bad_key_high[k]);
        check_range($sformatf("OVERFLOW_COUNT[%0d]", k), overflow_read[k], overflow_low[k], overflow_high[k]);
        check_range($sformatf("BAD_GRANT_COUNT[%0d]", k), bad_grant_read[k], 0, 0);
        accepted += complete_cells[k] - bad_key_read[k] - overflow_read[k];
      end
      if (longint'(duplicate) + longint'(late) != accepted - played_count)
        report($sformatf("DUPLICATE_COUNT + LATE_COUNT is %0d, but %0d cells were kept and %0d played",
                         duplicate + late, accepted, played_count));
    endfunction

    function void check_credits(int link);
      if (credits[link] != SLOTS)
        report($sformatf("link %0d holds %0d credits after draining, expected %0d", link, credits[link], SLOTS));
    endfunction

  endclass

endpackage
