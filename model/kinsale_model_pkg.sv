// ============================================================================
// kinsale_model_pkg.sv            Reference model of the task scheduler
// ============================================================================

package kinsale_model_pkg;

  localparam int EVENTS        = 1024;
  localparam int SLOTS         = 8;
  localparam int RANGES        = 4;

  // A provide this many cycles old has reached the event file for certain.
  // Only the soft checks of placement and slot choice use it.
  localparam int SETTLED       = 100;

  localparam bit [31:0] ENTRY_BASE = 32'h8000_0000;

  // ==========================================================================
  // Task record
  // ==========================================================================

  class tsu_task;

    // Declaration
    int           id;
    bit [31:0]    entry;
    bit [31:0]    argument;
    bit [9:0]     required      [4];
    bit [9:0]     provided      [4];
    bit [3:0]     required_mask;
    bit [3:0]     provided_mask;
    bit           hint_valid;
    bit [2:0]     hint;
    bit [9:0]     filler        [8];
    bit [2:0]     hint_filler;

    // Cluster behaviour
    int           latency       = -1;
    bit           parked;
    int           provide_port  = -1;
    int           expect_bank   = -1;

    // Filled in by the model
    int           epoch         = -1;
    longint       declared_at   = -1;
    longint       dispatched_at = -1;
    int           bank          = -1;
    bit           discarded;
    bit [3:0]     generation          [4];
    bit [3:0]     expected_generation [4];
    bit [3:0]     generation_known;
    bit [3:0]     counted_provision;
    longint       provided_at   [4];

    // Provisions this task waits on, and older users of its slots
    int           wait_task     [$];
    int           wait_slot     [$];
    int           stall_task    [$];
    int           stall_slot    [$];

    // Counted references: event, holders declared and releases seen before
    // it, capacity
    int           counted_event    [$];
    int           counted_before   [$];
    int           counted_released [$];
    int           counted_capacity [$];

    function new(int number);
      id       = number;
      entry    = ENTRY_BASE | (32'(number) << 2);
      argument = scramble(number);
      for (int k = 0; k < 4; k++)
        provided_at[k] = -1;
    endfunction

    // Declaration word
    function bit [159:0] word();
      bit [159:0] w;
      w[31:0]  = entry;
      w[63:32] = argument;
      for (int k = 0; k < 4; k++) begin
        w[64 + 10*k +: 10]  = required_mask[k] ? required[k] : filler[k];
        w[104 + 10*k +: 10] = provided_mask[k] ? provided[k] : filler[4 + k];
      end
      w[147:144] = required_mask;
      w[151:148] = provided_mask;
      w[154:152] = hint_valid ? hint : hint_filler;
      w[155]     = hint_valid;
      w[159:156] = 4'd0;
      return w;
    endfunction

  endclass

  function automatic bit [31:0] scramble(int number);
    bit [31:0] x;
    x = 32'(number) * 32'h9E37_79B1;
    return x ^ 32'h5A17_C3E5;
  endfunction

  // Last generation declared, decoded from a plain event's declaration byte
  function automatic bit [3:0] last_generation(bit [7:0] declared);
    int ones;
    ones = $countones(declared);
    if (!declared[7])
      return 4'(ones - 1);
    return 4'(7 + (8 - ones));
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class kinsale_model;

    // Range registers as written
    int           range_base     [RANGES];
    int           range_size     [RANGES];
    int           range_capacity [RANGES];

    // Event file mirror
    bit [7:0]     declared_byte  [EVENTS];
    int           producer_task  [EVENTS][SLOTS];
    int           producer_slot  [EVENTS][SLOTS];
    int           holders        [EVENTS];
    int           releases       [EVENTS];
    int           holding        [EVENTS];

    // Holders in declaration order
    int           holder_event   [$];
    int           holder_task    [$];
    int           holder_slot    [$];

    tsu_task      tasks          [$];
    int           epoch_tasks    [$];
    int           epoch;
    int           errors;
    int           error_limit    = 20;

    int           declared_count;
    int           dispatched_count;
    int           provide_count;
    int           discarded_count;

    // STATUS bit 9 (LOCK_LOST), and the lock catch and core flag that set it
    bit           lock_lost;
    bit           lock_lost_hold;

    // What the checks saw
    int           plain_waits;
    int           counted_waits;
    int           ninth_stalls;
    int           holder_peak;
    int           hint_checks;
    int           placement_checks;

    function new();
      for (int r = 0; r < RANGES; r++) begin
        range_base[r]     = 0;
        range_size[r]     = 0;
        range_capacity[r] = 0;
      end
      clear_events();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR [%0t] %s", $time, message);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function void set_range(int r, bit [31:0] value);
      range_base[r]     = int'(value[9:0]);
      range_size[r]     = int'(value[19:10]);
      range_capacity[r] = int'(value[23:20]);
    endfunction

    function int range_of(int e);
      for (int r = 0; r < RANGES; r++)
        if (range_size[r] != 0 && range_capacity[r] != 0
            && e >= range_base[r] && e < range_base[r] + range_size[r])
          return r;
      return -1;
    endfunction

    function int capacity_of(int e);
      int r;
      r = range_of(e);
      if (r < 0)
        return 0;
      return range_capacity[r] > 8 ? 8 : range_capacity[r];
    endfunction

    // ------------------------------------------------------------------------
    // LOCK_LOST in STATUS
    // ------------------------------------------------------------------------

    // A loss of lock sets it only while ENABLE is 1
    function void lock_loss(bit enable);
      if (!enable)
        return;
      lock_lost      = 1;
      lock_lost_hold = 1;
    endfunction

    // ENABLE is 0, and the catch and the flag have left their synchronizers
    function void enable_low();
      lock_lost_hold = 0;
    endfunction

    // The set wins over a clear while the catch or the flag still holds
    function void status_write(bit [31:0] data);
      if (data[9] && !lock_lost_hold)
        lock_lost = 0;
    endfunction

    // rst_n, and the end of test mode
    function void reference_reset();
      lock_lost      = 0;
      lock_lost_hold = 0;
    endfunction

    // STATUS with the other bits given
    function bit [31:0] status(bit [31:0] others);
      bit [31:0] value;
      value    = others;
      value[9] = lock_lost;
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: every queued task is lost and the event file is cleared
    // ------------------------------------------------------------------------

    function void clear_events();
      for (int e = 0; e < EVENTS; e++) begin
        declared_byte[e] = 8'd0;
        holders[e]       = 0;
        releases[e]      = 0;
        holding[e]       = 0;
        for (int s = 0; s < SLOTS; s++) begin
          producer_task[e][s] = -1;
          producer_slot[e][s] = -1;
        end
      end
      holder_event.delete();
      holder_task.delete();
      holder_slot.delete();
      epoch_tasks.delete();
      declared_count   = 0;
      dispatched_count = 0;
      provide_count    = 0;
    endfunction

    function void core_reset();
      check_slots();
      foreach (epoch_tasks[i])
        if (tasks[epoch_tasks[i]].dispatched_at < 0) begin
          tasks[epoch_tasks[i]].discarded = 1;
          discarded_count++;
        end
      epoch++;
      clear_events();
    endfunction

    function tsu_task create();
      tsu_task t;
      t = new(tasks.size());
      tasks.push_back(t);
      return t;
    endfunction

    function int task_of_entry(bit [31:0] entry);
      int number;
      if ((entry & 32'hC000_0003) != ENTRY_BASE)
        return -1;
      number = int'((entry & ~ENTRY_BASE) >> 2);
      if (number >= tasks.size())
        return -1;
      return number;
    endfunction

    // ------------------------------------------------------------------------
    // Declaration, in the order of the declaration link
    // ------------------------------------------------------------------------

    function void declare(tsu_task t, longint cycle);
      int        e;
      int        s;
      bit [3:0]  g;

      t.epoch       = epoch;
      t.declared_at = cycle;
      epoch_tasks.push_back(t.id);
      declared_count++;

      // Required events
      for (int k = 0; k < 4; k++) begin
        if (!t.required_mask[k])
          continue;
        e = t.required[k];
        if (range_of(e) >= 0) begin
          t.counted_event.push_back(e);
          t.counted_before.push_back(holders[e]);
          t.counted_capacity.push_back(capacity_of(e));
          t.counted_released.push_back(releases[e]);
        end else begin
          g = last_generation(declared_byte[e]);
          s = g[2:0];
          if (producer_task[e][s] >= 0) begin
            t.wait_task.push_back(producer_task[e][s]);
            t.wait_slot.push_back(producer_slot[e][s]);
          end
        end
      end

      // Provided events
      for (int k = 0; k < 4; k++) begin
        if (!t.provided_mask[k])
          continue;
        e = t.provided[k];
        if (range_of(e) >= 0) begin
          t.counted_provision[k] = 1;
          t.counted_event.push_back(e);
          t.counted_before.push_back(holders[e]);
          t.counted_capacity.push_back(capacity_of(e));
          t.counted_released.push_back(releases[e]);
          holders[e]++;
          holder_event.push_back(e);
          holder_task.push_back(t.id);
          holder_slot.push_back(k);
        end else begin
          g = last_generation(declared_byte[e]) + 4'd1;
          s = g[2:0];
          if (producer_task[e][s] >= 0) begin
            t.stall_task.push_back(producer_task[e][s]);
            t.stall_slot.push_back(producer_slot[e][s]);
          end
          declared_byte[e][s]    = ~g[3];
          producer_task[e][s]    = t.id;
          producer_slot[e][s]    = k;
          t.expected_generation[k] = g;
          t.generation_known[k]    = 1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Dispatch: call before the provides of the same edge
    // ------------------------------------------------------------------------

    function int dispatch(int bank, bit [79:0] word, longint cycle);
      int         number;
      tsu_task    t;
      tsu_task    p;
      bit [3:0]   g;
      int         e;
      int         needed;
      bit         settled;

      number = task_of_entry(word[31:0]);
      if (number < 0) begin
        fail($sformatf("bank %0d dispatched an unknown entry address %h", bank, word[31:0]));
        return -1;
      end
      t = tasks[number];

      if (t.declared_at < 0) begin
        fail($sformatf("bank %0d dispatched task %0d, which was never declared", bank, number));
        return -1;
      end
      if (t.dispatched_at >= 0) begin
        fail($sformatf("bank %0d dispatched task %0d a second time (first by bank %0d at cycle %0d)",
                       bank, number, t.bank, t.dispatched_at));
        return -1;
      end
      if (t.epoch != epoch || t.discarded) begin
        fail($sformatf("bank %0d dispatched task %0d of an earlier core reset", bank, number));
        return -1;
      end
      if (word[63:32] != t.argument)
        fail($sformatf("task %0d: argument pointer %h, declared %h", number, word[63:32], t.argument));

      t.dispatched_at = cycle;
      t.bank          = bank;
      dispatched_count++;

      // Generations
      for (int k = 0; k < 4; k++) begin
        g = word[64 + 4*k +: 4];
        t.generation[k] = g;
        if (!t.provided_mask[k]) begin
          if (g != 4'd0)
            fail($sformatf("task %0d: empty provided slot %0d has generation %0d", number, k, g));
        end else if (t.generation_known[k] && g != t.expected_generation[k]) begin
          fail($sformatf("task %0d: event %0d got generation %0d, expected %0d",
                         number, t.provided[k], g, t.expected_generation[k]));
        end
      end

      // Plain requirements
      for (int i = 0; i < t.wait_task.size(); i++) begin
        p = tasks[t.wait_task[i]];
        if (p.provided_at[t.wait_slot[i]] < 0 || p.provided_at[t.wait_slot[i]] >= cycle)
          fail($sformatf("task %0d dispatched at cycle %0d before task %0d provided event %0d",
                         number, cycle, p.id, p.provided[t.wait_slot[i]]));
        else if (p.provided_at[t.wait_slot[i]] > t.declared_at)
          plain_waits++;
      end

      // Ninth generation
      for (int i = 0; i < t.stall_task.size(); i++) begin
        p = tasks[t.stall_task[i]];
        if (p.provided_at[t.stall_slot[i]] < 0 || p.provided_at[t.stall_slot[i]] >= cycle)
          fail($sformatf("task %0d reuses the slot of event %0d before task %0d provided it",
                         number, p.provided[t.stall_slot[i]], p.id));
        else if (p.provided_at[t.stall_slot[i]] > t.declared_at)
          ninth_stalls++;
      end

      // Counted admission
      for (int i = 0; i < t.counted_event.size(); i++) begin
        e      = t.counted_event[i];
        needed = t.counted_before[i] - t.counted_capacity[i] + 1;
        if (releases[e] < needed)
          fail($sformatf("task %0d dispatched with %0d releases of counted event %0d, needs %0d (capacity %0d)",
                         number, releases[e], e, needed, t.counted_capacity[i]));
        else if (t.counted_released[i] < needed)
          counted_waits++;
      end
      for (int k = 0; k < 4; k++) begin
        if (!t.counted_provision[k])
          continue;
        e = t.provided[k];
        holding[e]++;
        if (holding[e] > holder_peak)
          holder_peak = holding[e];
        if (holding[e] > capacity_of(e))
          fail($sformatf("counted event %0d has %0d holders, capacity %0d", e, holding[e], capacity_of(e)));
      end

      // Hinted placement of a task without waits
      settled = 1;
      for (int i = 0; i < t.wait_task.size(); i++) begin
        p = tasks[t.wait_task[i]];
        if (p.provided_at[t.wait_slot[i]] < 0 || p.provided_at[t.wait_slot[i]] + SETTLED > t.declared_at)
          settled = 0;
      end
      if (t.counted_event.size() != 0)
        settled = 0;
      if (t.hint_valid && settled) begin
        hint_checks++;
        if (bank != t.hint)
          fail($sformatf("task %0d has no wait and hint %0d, but bank %0d dispatched it", number, t.hint, bank));
      end
      if (t.expect_bank >= 0) begin
        placement_checks++;
        if (bank != t.expect_bank)
          fail($sformatf("task %0d dispatched by bank %0d, placement rule gives bank %0d", number, bank, t.expect_bank));
      end

      return number;
    endfunction

    // ------------------------------------------------------------------------
    // Provide accepted at a provide port
    // ------------------------------------------------------------------------

    function void provide(tsu_task t, int k, longint cycle);
      int e;
      if (t.provided_at[k] >= 0)
        fail($sformatf("task %0d provided slot %0d twice", t.id, k));
      t.provided_at[k] = cycle;
      if (t.epoch != epoch)
        return;
      provide_count++;
      if (t.counted_provision[k]) begin
        e = t.provided[k];
        releases[e]++;
        holding[e]--;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Counted slots, judged once the holders before are dispatched
    // ------------------------------------------------------------------------

    function void check_slots();
      int      owner  [SLOTS];
      bit      phase  [SLOTS];
      tsu_task t;
      tsu_task o;
      int      k;
      int      e;
      int      s;
      bit [3:0] g;
      bit      handled [int];

      for (int h = 0; h < holder_event.size(); h++) begin
        e = holder_event[h];
        if (handled.exists(e))
          continue;
        handled[e] = 1;
        for (int i = 0; i < SLOTS; i++) begin
          owner[i] = -1;
          phase[i] = 0;
        end
        for (int j = h; j < holder_event.size(); j++) begin
          if (holder_event[j] != e)
            continue;
          t = tasks[holder_task[j]];
          k = holder_slot[j];
          if (t.dispatched_at < 0)
            break;
          g = t.generation[k];
          s = g[2:0];
          if (g[3] != phase[s])
            fail($sformatf("task %0d: counted event %0d got generation %0d, phase of slot %0d is %0d",
                           t.id, e, g, s, phase[s]));
          phase[s] = ~phase[s];
          if (owner[s] >= 0) begin
            o = tasks[holder_task[owner[s]]];
            if (o.provided_at[holder_slot[owner[s]]] < 0
                || o.provided_at[holder_slot[owner[s]]] >= t.dispatched_at)
              fail($sformatf("task %0d took slot %0d of counted event %0d before task %0d released it",
                             t.id, s, e, o.id));
          end
          for (int lower = 0; lower < s; lower++) begin
            if (owner[lower] < 0) begin
              fail($sformatf("task %0d took slot %0d of counted event %0d, but slot %0d was never used",
                             t.id, s, e, lower));
            end else begin
              o = tasks[holder_task[owner[lower]]];
              if (o.provided_at[holder_slot[owner[lower]]] >= 0
                  && o.provided_at[holder_slot[owner[lower]]] + SETTLED < t.declared_at)
                fail($sformatf("task %0d took slot %0d of counted event %0d, but slot %0d was free",
                               t.id, s, e, lower));
            end
          end
          owner[s] = j;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // End of a run: every declared task dispatched, every provision returned
    // ------------------------------------------------------------------------

    function void final_check();
      int missing;
      missing = 0;
      check_slots();
      foreach (epoch_tasks[i]) begin
        if (tasks[epoch_tasks[i]].dispatched_at < 0) begin
          missing++;
          if (missing <= 8)
            fail($sformatf("task %0d, declared at cycle %0d, was never dispatched",
                           epoch_tasks[i], tasks[epoch_tasks[i]].declared_at));
        end
      end
      if (missing > 8)
        fail($sformatf("%0d tasks in all were never dispatched", missing));
    endfunction

  endclass

endpackage
