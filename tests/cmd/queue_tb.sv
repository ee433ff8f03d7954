// Self-checking testbench of one child queue engine, with a drive TX and completion merge
// of its own and a scoreboard of queued, taken and outstanding children
`timescale 1ns/1ps
module queue_tb;
  import hba_pkg::*;
  import cmd_pkg::*;

  // Cycles from a take to its give. The drive TX of cmd_path gives in the cycle of the
  // take, and the pipelined drive TX in the first cycle of its frame, one cycle later.
  parameter int GIVE_DELAY = 0;
  parameter longint unsigned SEED = 64'd20261221;

  localparam int LIMIT = 16;
  localparam int PORT_CYCLES = 10;

  // ------------------------------------------------------------------ clock and reset
  logic clk = 1'b0;
  always #5 clk = ~clk;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ------------------------------------------------------------------ results
  int errors = 0;
  int checks = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int test_errors_at_start = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors - test_errors_at_start <= 40) $display("[%0d] FAIL %s: %s", cycle, test_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    test_errors_at_start = errors;
    $display("[%0d] test %s", cycle, name);
  endtask

  task automatic end_test();
    if (errors == test_errors_at_start) begin
      tests_passed++;
      $display("[%0d] PASS %s", cycle, test_name);
    end else begin
      tests_failed++;
      $display("[%0d] FAIL %s (%0d errors)", cycle, test_name, errors - test_errors_at_start);
    end
  endtask

  // ------------------------------------------------------------------ random numbers
  // xorshift64, so that a seed gives the same run on every simulator
  longint unsigned random_state = SEED;

  function automatic int unsigned random_below(int unsigned limit);
    longint unsigned wide_limit;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    wide_limit = limit;
    return 32'(random_state % wide_limit);
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit chance_per_mille(int unsigned per_mille);
    return random_below(1000) < per_mille;
  endfunction

  // ------------------------------------------------------------------ DUT
  logic         rst = 1'b1;
  logic         push_valid = 1'b0, push_first = 1'b0;
  queue_entry_t push_entry = '0;
  logic         first_valid, norm_valid;
  queue_entry_t first_head, norm_head;
  logic         first_pop = 1'b0, norm_pop = 1'b0;
  logic         room;
  logic         give_valid = 1'b0;
  child_ref_t   give = '0;
  child_ref_t   cpl = '0;
  logic         cpl_match;
  logic         cpl_take = 1'b0;
  logic         loss = 1'b0;
  logic         fail_valid;
  logic         fail_ready = 1'b0;
  child_cpl_t   fail_report;
  logic [4:0]   outstanding;

  cmd_queue #(.OUTSTANDING(LIMIT)) dut (
    .clk        (clk),
    .rst        (rst),
    .push_valid (push_valid),
    .push_first (push_first),
    .push_entry (push_entry),
    .first_valid(first_valid),
    .first_head (first_head),
    .first_pop  (first_pop),
    .norm_valid (norm_valid),
    .norm_head  (norm_head),
    .norm_pop   (norm_pop),
    .room       (room),
    .give_valid (give_valid),
    .give       (give),
    .cpl        (cpl),
    .cpl_match  (cpl_match),
    .cpl_take   (cpl_take),
    .loss       (loss),
    .fail_valid (fail_valid),
    .fail_ready (fail_ready),
    .fail       (fail_report),
    .outstanding(outstanding)
  );

  // ------------------------------------------------------------------ scoreboard
  // Both queues in order. The first `doomed` entries of a queue were held at a loss and
  // must be reported failed. The table holds the children given and not yet completed.
  queue_entry_t first_queue[$], norm_queue[$];
  int           first_doomed = 0, norm_doomed = 0;
  bit           in_table[256];
  bit           table_doomed[256];
  child_gen_t   table_gen[256];
  int           table_given_at[256];
  int           table_count = 0;
  bit           in_use[256];
  int           used_count = 0;
  child_gen_t   next_gen[256];

  function automatic string queue_name(bit first);
    return first ? "first queue" : "ordinary queue";
  endfunction

  function automatic string entry_text(queue_entry_t entry);
    return $sformatf("child %0d gen %0d", entry.child, entry.gen);
  endfunction

  function automatic bit outstanding_now(child_ref_t ref_);
    return in_table[ref_.child] && table_gen[ref_.child] == ref_.gen;
  endfunction

  function automatic int doomed_in_table();
    int count = 0;
    for (int c = 0; c < 256; c++) if (in_table[c] && table_doomed[c]) count++;
    return count;
  endfunction

  function automatic void release_tag(child_t child);
    in_use[child] = 1'b0;
    used_count--;
  endfunction

  function automatic void clear_scoreboard();
    first_queue.delete();
    norm_queue.delete();
    first_doomed = 0;
    norm_doomed  = 0;
    for (int c = 0; c < 256; c++) begin
      in_table[c]     = 1'b0;
      table_doomed[c] = 1'b0;
      in_use[c]       = 1'b0;
    end
    table_count = 0;
    used_count  = 0;
  endfunction

  // ------------------------------------------------------------------ stimulus knobs
  int unsigned push_percent = 0;        // cycles with a push
  int unsigned first_percent = 30;      // pushes to the first-child queue
  int unsigned take_percent = 0;        // cycles in which a ready choice is taken
  int unsigned drop_percent = 0;        // takes that drop the child
  int unsigned completion_percent = 0;  // idle completion port starting a completion
  int unsigned ready_percent = 100;     // merge ready for a failure or a completion
  int unsigned loss_per_mille = 0;
  int unsigned reset_per_mille = 0;
  int unsigned hold_after_loss = 0;     // most cycles without takes after a loss (quiesce wait)
  int unsigned stale_percent = 0;       // completions of failed children after a loss
  int          forced_drops = 0;        // next takes that drop
  int          preference = 0;          // both heads valid: 0 either, 1 first, 2 ordinary

  // directed loss: -1 none, 0 in the cycle of the next take, 1 in the cycle after it
  int          loss_after_take = -1;
  int          loss_take_queue = 0;     // 1 first, 0 ordinary, 2 either
  int          second_loss_after = 0;   // cycles from a directed loss to one more
  int          pushes_after_loss = 0;   // pushes from the cycle of a directed loss on
  bit          merge_hold = 1'b0;       // the merge takes neither failures nor completions
  int          forced_cpl_wait = -1;    // cycles until the completion port shows forced_cpl
  int          forced_cpl_left = 0;     // cycles it is shown for
  child_ref_t  forced_cpl;

  // coverage of the cases aimed at
  int drops_close[2];                   // drops in a row within three cycles, per queue
  int losses_after_take[2];             // loss in the cycle after a take, per queue
  int losses_at_take[2];                // loss in the cycle of a take, per queue
  int losses_after_pending_give;        // loss in the cycle of a give taken a cycle earlier
  int losses_seen, doomed_reported, stale_completions, room_low_cycles;
  int drops, gives, completions, pushes, resets;

  // ------------------------------------------------------------------ bench state
  // drive TX: a choice registered from the heads, taken a cycle later
  bit           choice_valid = 1'b0;
  bit           choice_first;
  bit           choice_room;
  queue_entry_t choice_entry;
  int           since_give = PORT_CYCLES;
  int           hold_cycles = 0;
  int           last_drop_at[2] = '{-100, -100};
  bit           took_previous[2] = '{1'b0, 1'b0};
  bit           give_pending = 1'b0;
  bit           pending_doomed = 1'b0;
  queue_entry_t pending_entry;
  int           loss_countdown = -1;
  int           second_countdown = -1;
  int           push_after_left = 0;
  bit           after_loss_entry[256];  // pushed after a loss, must reach a take

  // completion port: a value held for two cycles or more
  bit           completion_active = 1'b0;
  int           completion_age = 0;
  int           completion_cooldown = 0;
  child_ref_t   previous_cpl = '0;
  bit           previous_cpl_outstanding = 1'b0;
  bit           previous_cpl_active = 1'b0;
  child_ref_t   failed_recent[$];

  // liveness
  int           stalled[2] = '{0, 0};
  int           previous_table_count = 0;
  bit           push_at_release = 1'b0;   // push in the first cycle after a reset

  function automatic void reset_bench_state();
    choice_valid        = 1'b0;
    since_give          = PORT_CYCLES;
    hold_cycles         = 0;
    took_previous       = '{1'b0, 1'b0};
    give_pending        = 1'b0;
    loss_countdown      = -1;
    second_countdown    = -1;
    push_after_left     = 0;
    completion_active   = 1'b0;
    completion_cooldown = 0;
    previous_cpl_active = 1'b0;
    previous_cpl_outstanding = 1'b0;
    stalled             = '{0, 0};
    previous_table_count = 0;
    failed_recent.delete();
    for (int c = 0; c < 256; c++) after_loss_entry[c] = 1'b0;
  endfunction

  // ------------------------------------------------------------------ one cycle
  // Runs at the falling edge: checks the outputs of this cycle, sets the inputs that the
  // next rising edge takes, and moves the scoreboard by the same events. The tests change
  // the knobs at rising edges only.
  int reset_cycles = 3;

  always @(negedge clk) bench_cycle();

  function automatic void bench_cycle();
    bit           take_now, take_first, take_drop, accept_fail, take_completion, loss_now;
    bit           push_now, push_to_first, first_after_reset;
    bit           give_due;
    int           count_at_start;
    queue_entry_t taken, new_entry;
    bit           cpl_outstanding_at_start;

    count_at_start = table_count;

    // reset
    if (reset_cycles == 0 && reset_per_mille > 0 && chance_per_mille(reset_per_mille)) begin
      reset_cycles = 1 + int'(random_below(3));
      resets++;
    end
    if (reset_cycles > 0) begin
      reset_cycles--;
      rst        = 1'b1;
      push_valid = 1'b0;
      first_pop  = 1'b0;
      norm_pop   = 1'b0;
      give_valid = 1'b0;
      cpl_take   = 1'b0;
      loss       = 1'b0;
      fail_ready = 1'b0;
      clear_scoreboard();
      reset_bench_state();
      return;
    end
    first_after_reset = rst;
    if (rst) begin
      rst = 1'b0;
      check(!first_valid && !norm_valid && !fail_valid && !cpl_match && outstanding == 0,
            "a head, failure, match or outstanding child in the first cycle after the reset");
    end

    // heads: not valid in the cycle after a take, otherwise the next child in order
    check(!(took_previous[1] && first_valid), "first queue head still valid in the cycle after its take");
    check(!(took_previous[0] && norm_valid), "ordinary queue head still valid in the cycle after its take");
    if (first_valid) begin
      if (first_queue.size() == 0)
        fail($sformatf("first queue shows %s while empty", entry_text(first_head)));
      else if (first_head != first_queue[0])
        fail($sformatf("first queue shows %s where %s is next", entry_text(first_head), entry_text(first_queue[0])));
      else if (first_doomed > 0)
        fail($sformatf("first queue offers %s, which was held at the loss", entry_text(first_head)));
    end
    if (norm_valid) begin
      if (norm_queue.size() == 0)
        fail($sformatf("ordinary queue shows %s while empty", entry_text(norm_head)));
      else if (norm_head != norm_queue[0])
        fail($sformatf("ordinary queue shows %s where %s is next", entry_text(norm_head), entry_text(norm_queue[0])));
      else if (norm_doomed > 0)
        fail($sformatf("ordinary queue offers %s, which was held at the loss", entry_text(norm_head)));
    end

    // a queue holding a child that is not held at a loss shows a head within eight cycles
    for (int q = 0; q < 2; q++) begin
      bit waiting;
      waiting = (q == 1 ? first_queue.size() > 0 : norm_queue.size() > 0) && first_doomed == 0 &&
                norm_doomed == 0 && doomed_in_table() == 0 && !(q == 1 ? first_valid : norm_valid);
      stalled[q] = waiting ? stalled[q] + 1 : 0;
      if (stalled[q] == 8) fail($sformatf("%s has shown no head for 8 cycles", queue_name(q == 1)));
    end

    // outstanding count and room
    check(outstanding == 5'(table_count),
          $sformatf("outstanding reads %0d with %0d children given and not completed", outstanding, table_count));
    if (table_count == LIMIT && previous_table_count == LIMIT) begin
      room_low_cycles++;
      check(!room, "room with 16 children outstanding");
    end
    if (table_count < LIMIT && previous_table_count < LIMIT && !first_after_reset)
      check(room, $sformatf("no room with %0d children outstanding", table_count));

    // completion compared a cycle after it arrives, never for a child held at a loss
    if (cpl_match && outstanding_now(cpl) && table_doomed[cpl.child])
      fail($sformatf("completion of child %0d gen %0d, held at the loss, matched", cpl.child, cpl.gen));
    if (cpl_match) begin
      if (!(previous_cpl_active && previous_cpl == cpl && outstanding_now(cpl)))
        fail($sformatf("completion of child %0d gen %0d matched while it is not outstanding", cpl.child, cpl.gen));
    end else if (previous_cpl_active && previous_cpl == cpl && previous_cpl_outstanding &&
                 outstanding_now(cpl) && !table_doomed[cpl.child]) begin
      fail($sformatf("completion of outstanding child %0d gen %0d not matched a cycle after it came",
                     cpl.child, cpl.gen));
    end

    // failures reported after a loss
    if (fail_valid) begin
      check(fail_report.status == ST_NS_NOT_READY && !fail_report.aborted,
            $sformatf("child %0d failed with status %03h, aborted %0d", fail_report.child,
                      fail_report.status, fail_report.aborted));
    end

    // ---------------------------------------------------------------- inputs
    push_valid = 1'b0;
    first_pop  = 1'b0;
    norm_pop   = 1'b0;
    give_valid = 1'b0;
    cpl_take   = 1'b0;
    loss       = 1'b0;
    fail_ready = 1'b0;

    // merge: failures before completions, one a cycle
    accept_fail     = 1'b0;
    take_completion = 1'b0;
    if (!merge_hold && chance(ready_percent)) begin
      if (fail_valid) begin
        fail_ready  = 1'b1;
        accept_fail = 1'b1;
      end else if (cpl_match && completion_active && completion_age >= 1) begin
        cpl_take        = 1'b1;
        take_completion = 1'b1;
      end
    end

    // take of the registered choice
    take_now   = 1'b0;
    take_first = choice_first;
    take_drop  = 1'b0;
    if (choice_valid && hold_cycles == 0 && (take_first ? first_valid : norm_valid) && chance(take_percent)) begin
      if (forced_drops > 0 || chance(drop_percent)) begin
        take_now  = 1'b1;
        take_drop = 1'b1;
        if (forced_drops > 0) forced_drops--;
      end else if (choice_room && since_give >= PORT_CYCLES && !give_pending) begin
        take_now = 1'b1;
      end
    end
    if (take_now) begin
      if (take_first) first_pop = 1'b1;
      else            norm_pop  = 1'b1;
    end

    // loss, random or directed
    loss_now = chance_per_mille(loss_per_mille);
    if (loss_countdown == 0) begin
      loss_now = 1'b1;
      loss_countdown = -1;
    end else if (loss_countdown > 0) begin
      loss_countdown--;
    end
    if (second_countdown == 0) begin
      loss_now = 1'b1;
      second_countdown = -1;
    end else if (second_countdown > 0) begin
      second_countdown--;
    end
    if (loss_after_take == 0 && take_now &&
        (loss_take_queue == 2 || loss_take_queue == int'(take_first))) begin
      loss_now = 1'b1;
      loss_after_take = -1;
      if (second_loss_after > 0) second_countdown = second_loss_after - 1;
      push_after_left = pushes_after_loss;
    end
    if (loss_after_take == 1 && (took_previous[1] && loss_take_queue != 0 ||
                                 took_previous[0] && loss_take_queue != 1)) begin
      loss_now = 1'b1;
      loss_after_take = -1;
      if (second_loss_after > 0) second_countdown = second_loss_after - 1;
      push_after_left = pushes_after_loss;
    end
    if (loss_now) begin
      loss = 1'b1;
      losses_seen++;
      if (took_previous[1]) losses_after_take[1]++;
      if (took_previous[0]) losses_after_take[0]++;
      if (take_now) losses_at_take[take_first]++;
      if (give_pending) losses_after_pending_give++;
    end

    // push, random or after a directed loss
    push_now      = 1'b0;
    push_to_first = chance(first_percent);
    if (push_after_left > 0) begin
      push_now      = 1'b1;
      push_to_first = push_after_left[0];
      push_after_left--;
    end else if (first_after_reset) begin
      push_now = push_at_release;
    end else begin
      push_now = chance(push_percent);
    end
    if (push_now && (used_count >= 250 || (push_to_first ? first_queue.size() >= 60 : norm_queue.size() >= 250)))
      push_now = 1'b0;
    if (push_now) begin
      child_t child;
      child = 8'(random_below(256));
      while (in_use[child]) child = child + 8'd1;
      new_entry.child = child;
      new_entry.gen   = next_gen[child];
      new_entry.write = random_below(2) == 0;
      new_entry.op    = 6'(random_below(64));
      next_gen[child] = next_gen[child] + 7'd1;
      push_valid = 1'b1;
      push_first = push_to_first;
      push_entry = new_entry;
    end

    // completion port
    if (completion_cooldown > 0) completion_cooldown--;
    if (completion_active && !outstanding_now(cpl) && !take_completion) completion_active = 1'b0;
    if (!completion_active && completion_cooldown == 0) begin
      if (failed_recent.size() > 0 && chance(stale_percent)) begin
        cpl = failed_recent.pop_front();
        completion_cooldown = 3;
        stale_completions++;
      end else if (table_count > 0 && chance(completion_percent)) begin
        int pick;
        pick = int'(random_below(256));
        for (int k = 0; k < 256; k++) begin
          int c;
          c = (pick + k) % 256;
          if (in_table[c] && !table_doomed[c] && cycle - table_given_at[c] >= 2) begin
            cpl = '{8'(c), table_gen[c]};
            completion_active = 1'b1;
            completion_age    = 0;
            break;
          end
        end
      end
    end else if (completion_active) begin
      completion_age++;
    end
    if (forced_cpl_wait > 0) begin
      forced_cpl_wait--;
    end else if (forced_cpl_wait == 0 && forced_cpl_left > 0) begin
      if (!(completion_active && cpl == forced_cpl)) completion_age = 0;
      cpl               = forced_cpl;
      completion_active = 1'b1;
      forced_cpl_left--;
    end

    cpl_outstanding_at_start = outstanding_now(cpl);

    // ---------------------------------------------------------------- scoreboard
    give_due = give_pending;

    // the take
    if (take_now) begin
      if (take_first ? first_queue.size() == 0 : norm_queue.size() == 0) begin
        fail($sformatf("took %s from the empty %s", entry_text(choice_entry), queue_name(take_first)));
      end else begin
        taken = take_first ? first_queue.pop_front() : norm_queue.pop_front();
        if (taken != choice_entry)
          fail($sformatf("took %s from the %s where %s was at its head", entry_text(choice_entry),
                         queue_name(take_first), entry_text(taken)));
        if (take_first ? first_doomed > 0 : norm_doomed > 0) begin
          fail($sformatf("took %s from the %s, which was held at the loss", entry_text(taken),
                         queue_name(take_first)));
          if (take_first) first_doomed--;
          else            norm_doomed--;
        end
        after_loss_entry[taken.child] = 1'b0;
        if (take_drop) begin
          drops++;
          if (cycle - last_drop_at[take_first] <= 3) drops_close[take_first]++;
          last_drop_at[take_first] = cycle;
          release_tag(taken.child);
        end else begin
          give_pending   = 1'b1;
          pending_doomed = 1'b0;
          pending_entry  = taken;
          give_due       = GIVE_DELAY == 0;
        end
      end
    end

    // the failure taken by the merge
    if (accept_fail) begin
      child_ref_t failed;
      failed = '{fail_report.child, fail_report.gen};
      if (outstanding_now(failed) && table_doomed[failed.child]) begin
        in_table[failed.child] = 1'b0;
        table_count--;
        release_tag(failed.child);
        doomed_reported++;
        failed_recent.push_back(failed);
      end else if (first_doomed > 0 && first_queue[0].child == failed.child && first_queue[0].gen == failed.gen) begin
        void'(first_queue.pop_front());
        first_doomed--;
        release_tag(failed.child);
        doomed_reported++;
      end else if (norm_doomed > 0 && norm_queue[0].child == failed.child && norm_queue[0].gen == failed.gen) begin
        void'(norm_queue.pop_front());
        norm_doomed--;
        release_tag(failed.child);
        doomed_reported++;
      end else begin
        bit found;
        found = 1'b0;
        foreach (first_queue[i])
          if (first_queue[i].child == failed.child && first_queue[i].gen == failed.gen) found = 1'b1;
        if (found) begin
          fail($sformatf("first queue failed a child queued after the loss (child %0d gen %0d)",
                         failed.child, failed.gen));
        end else begin
          foreach (norm_queue[i])
            if (norm_queue[i].child == failed.child && norm_queue[i].gen == failed.gen) found = 1'b1;
          if (found)
            fail($sformatf("ordinary queue failed a child queued after the loss (child %0d gen %0d)",
                           failed.child, failed.gen));
          else if (outstanding_now(failed))
            fail($sformatf("failed child %0d gen %0d, given after the loss", failed.child, failed.gen));
          else
            fail($sformatf("failed child %0d gen %0d, which it does not hold, or out of order",
                           failed.child, failed.gen));
        end
      end
    end

    // the completion taken by the merge
    if (take_completion) begin
      if (outstanding_now(cpl) && !table_doomed[cpl.child]) begin
        in_table[cpl.child] = 1'b0;
        table_count--;
        release_tag(cpl.child);
        completions++;
      end
      completion_active   = 1'b0;
      completion_cooldown = 2;
    end

    // the give, in the cycle of the take or the next
    if (give_due) begin
      give_valid = 1'b1;
      give       = '{pending_entry.child, pending_entry.gen};
      if (table_count >= LIMIT) fail($sformatf("child %0d given with 16 outstanding", pending_entry.child));
      in_table[pending_entry.child]       = 1'b1;
      table_doomed[pending_entry.child]   = pending_doomed;
      table_gen[pending_entry.child]      = pending_entry.gen;
      table_given_at[pending_entry.child] = cycle;
      table_count++;
      give_pending = 1'b0;
      since_give   = 0;
      gives++;
    end else begin
      since_give++;
    end

    // the loss: every child queued or outstanding now, and one taken to be given next cycle
    if (loss_now) begin
      first_doomed = first_queue.size();
      norm_doomed  = norm_queue.size();
      for (int c = 0; c < 256; c++) if (in_table[c]) table_doomed[c] = 1'b1;
      if (give_pending) pending_doomed = 1'b1;
      hold_cycles = hold_after_loss > 0 ? int'(random_below(hold_after_loss + 1)) : 0;
    end else if (hold_cycles > 0) begin
      hold_cycles--;
    end

    // the push, after the loss of this cycle
    if (push_now) begin
      in_use[new_entry.child] = 1'b1;
      used_count++;
      pushes++;
      after_loss_entry[new_entry.child] = first_doomed + norm_doomed + doomed_in_table() > 0;
      if (push_to_first) first_queue.push_back(new_entry);
      else               norm_queue.push_back(new_entry);
    end

    // ---------------------------------------------------------------- next cycle
    previous_cpl             = cpl;
    previous_cpl_active      = completion_active || take_completion;
    previous_cpl_outstanding = cpl_outstanding_at_start;
    previous_table_count     = count_at_start;
    took_previous[1]         = take_now && take_first;
    took_previous[0]         = take_now && !take_first;

    // the next choice is made from the heads of this cycle, even the one just taken
    if (hold_cycles > 0) begin
      choice_valid = 1'b0;
    end else if (first_valid && (!norm_valid || preference == 1 || preference == 0 && chance(50))) begin
      choice_valid = 1'b1;
      choice_first = 1'b1;
      choice_entry = first_head;
      choice_room  = room;
    end else if (norm_valid) begin
      choice_valid = 1'b1;
      choice_first = 1'b0;
      choice_entry = norm_head;
      choice_room  = room;
    end else begin
      choice_valid = 1'b0;
    end
  endfunction

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_dut();
    reset_cycles = 2;
    run(3);
  endtask

  task automatic quiet_knobs();
    push_percent       = 0;
    first_percent      = 30;
    take_percent       = 0;
    drop_percent       = 0;
    completion_percent = 0;
    ready_percent      = 100;
    loss_per_mille     = 0;
    reset_per_mille    = 0;
    hold_after_loss    = 0;
    stale_percent      = 0;
    forced_drops       = 0;
    preference         = 0;
    loss_after_take    = -1;
    loss_take_queue    = 2;
    second_loss_after  = 0;
    pushes_after_loss  = 0;
    merge_hold         = 1'b0;
    forced_cpl_wait    = -1;
    forced_cpl_left    = 0;
  endtask

  function automatic string left_note(bit doomed, bit after_loss);
    if (doomed)     return ", held at the loss and never reported";
    if (after_loss) return ", queued after the loss";
    return "";
  endfunction

  // Every child must come out: taken, completed or reported failed.
  task automatic drain(string when);
    int waited;
    push_percent       = 0;
    loss_per_mille     = 0;
    reset_per_mille    = 0;
    take_percent       = 100;
    drop_percent       = 0;
    forced_drops       = 0;
    completion_percent = 100;
    ready_percent      = 100;
    stale_percent      = 0;
    loss_after_take    = -1;
    waited = 0;
    while ((first_queue.size() > 0 || norm_queue.size() > 0 || table_count > 0 || give_pending) && waited < 20000) begin
      run(1);
      waited++;
    end
    foreach (first_queue[i])
      fail($sformatf("%s: %s never left the first queue%s", when, entry_text(first_queue[i]),
                     left_note(i < first_doomed, after_loss_entry[first_queue[i].child])));
    foreach (norm_queue[i])
      fail($sformatf("%s: %s never left the ordinary queue%s", when, entry_text(norm_queue[i]),
                     left_note(i < norm_doomed, after_loss_entry[norm_queue[i].child])));
    for (int c = 0; c < 256; c++)
      if (in_table[c])
        fail($sformatf("%s: child %0d gen %0d still outstanding%s", when, c, table_gen[c],
                       left_note(table_doomed[c], 1'b0)));
    run(4);
    check(!first_valid && !norm_valid && !fail_valid && outstanding == 0,
          $sformatf("%s: a head, a failure or an outstanding child with nothing queued", when));

    // start the next test from a reset after a miss, so that one fault fails one test
    if (first_queue.size() > 0 || norm_queue.size() > 0 || table_count > 0 || first_valid || norm_valid ||
        fail_valid || outstanding != 0)
      reset_dut();
  endtask

  task automatic fill(int first_count, int norm_count);
    for (int i = 0; i < first_count + norm_count; i++) begin
      push_percent  = 100;
      first_percent = i < first_count ? 100 : 0;
      run(1);
    end
    push_percent = 0;
    run(4);
  endtask

  // ------------------------------------------------------------------ tests
  initial begin
    int losses_before, reported_before;
    int value;

    clear_scoreboard();
    reset_bench_state();
    for (int c = 0; c < 256; c++) next_gen[c] = 7'(c * 37);
    quiet_knobs();
    run(6);

    // ---------------------------------------------------------------- order
    begin_test("both queues in order, gives and completions");
    quiet_knobs();
    fill(5, 9);
    take_percent       = 100;
    completion_percent = 50;
    run(400);
    check(gives == 14, $sformatf("%0d children given, expected 14", gives));
    drain("in order");
    end_test();

    // ---------------------------------------------------------------- drops in a row
    for (int q = 0; q < 2; q++) begin
      begin_test($sformatf("drops in a row on the %s", queue_name(q == 1)));
      quiet_knobs();
      value = drops_close[q];
      fill(q == 1 ? 6 : 0, q == 1 ? 0 : 6);
      forced_drops = 4;
      take_percent = 100;
      run(40);
      check(drops_close[q] - value >= 3,
            $sformatf("only %0d drops came within three cycles of the last", drops_close[q] - value));
      check(forced_drops == 0, "the four drops were not all taken");
      drain("after the drops");
      end_test();
    end

    // a drop, then a drop and a give close together, with the other queue busy as well
    begin_test("drops and gives interleaved on both queues");
    quiet_knobs();
    value = drops_close[0] + drops_close[1];
    fill(8, 16);
    take_percent = 100;
    drop_percent = 70;
    completion_percent = 60;
    run(600);
    check(drops_close[0] + drops_close[1] > value, "no drops close together");
    drain("after interleaved drops");
    end_test();

    // ---------------------------------------------------------------- loss around a take
    for (int when = 0; when < 2; when++) begin
      for (int q = 0; q < 2; q++) begin
        for (int dropped = 0; dropped < 2; dropped++) begin
          string name;
          name = when == 0 ? "loss in the cycle of a " : "loss in the cycle after a ";
          name = {name, dropped == 1 ? "drop" : "give", " from the ", queue_name(q == 1), ", then pushes"};
          begin_test(name);
          quiet_knobs();
          fill(3, 3);
          // an outstanding child of the other queue first
          preference   = q == 1 ? 2 : 1;
          take_percent = 100;
          run(12);
          take_percent = 0;
          run(12);
          preference        = q == 1 ? 1 : 2;
          forced_drops      = dropped;
          loss_after_take   = when;
          loss_take_queue   = q;
          pushes_after_loss = 4;
          hold_after_loss   = 20;
          losses_before     = losses_seen;
          reported_before   = doomed_reported;
          take_percent      = 100;
          for (int k = 0; k < 30 && loss_after_take >= 0; k++) run(1);
          check(loss_after_take < 0, "the take before the loss did not happen");
          take_percent = 0;
          run(60);
          check(doomed_reported - reported_before >= 4,
                $sformatf("%0d children reported failed, at least 4 were held", doomed_reported - reported_before));
          drain("after the loss");
          end_test();
        end
      end
    end

    // ---------------------------------------------------------------- two losses
    begin_test("second loss while the first is being reported");
    quiet_knobs();
    fill(6, 10);
    take_percent = 100;
    run(40);
    take_percent      = 100;
    loss_after_take   = 1;
    loss_take_queue   = 2;
    second_loss_after = 3;
    pushes_after_loss = 6;
    ready_percent     = 30;
    hold_after_loss   = 10;
    for (int k = 0; k < 30 && loss_after_take >= 0; k++) run(1);
    run(200);
    drain("after two losses");
    end_test();

    // ---------------------------------------------------------------- room
    begin_test("16 outstanding children, room, completions");
    quiet_knobs();
    fill(2, 20);
    take_percent = 100;
    value = room_low_cycles;
    run(400);
    check(table_count == LIMIT, $sformatf("%0d children outstanding, expected 16", table_count));
    check(room_low_cycles - value > 100, "room was not seen low for 100 cycles");
    completion_percent = 100;
    drain("after 16 outstanding");
    end_test();

    // ---------------------------------------------------------------- stale completions
    begin_test("completions of children failed at a loss match nothing");
    quiet_knobs();
    fill(2, 6);
    take_percent = 100;
    run(90);
    take_percent = 0;
    value = stale_completions;
    loss_countdown = 0;
    run(30);
    stale_percent = 100;
    run(40);
    check(stale_completions - value >= 3, $sformatf("%0d stale completions presented", stale_completions - value));
    drain("after stale completions");
    end_test();

    // ---------------------------------------------------------------- completion of a held child
    // Eight children are outstanding and three queued. The completion of one outstanding
    // child comes a cycle before the loss, in its cycle or in one of the three after it,
    // while the merge takes nothing for 20 cycles and the report queue stays full.
    for (int offset = -1; offset <= 3; offset++) begin
      int held_child, reported_before_loss, full_cycles;
      begin_test($sformatf("completion of a held child %0d cycles from the loss, report queue full", offset));
      quiet_knobs();
      fill(2, 6);
      take_percent = 100;
      run(120);
      take_percent = 0;
      check(table_count == 8, $sformatf("%0d children outstanding before the loss, expected 8", table_count));
      fill(1, 2);
      held_child = -1;
      for (int c = 0; c < 256; c++) if (held_child < 0 && in_table[c]) held_child = c;
      forced_cpl      = '{8'(held_child), table_gen[held_child]};
      merge_hold      = 1'b1;
      loss_countdown  = 1;
      forced_cpl_wait = 1 + offset;
      forced_cpl_left = 60;
      reported_before_loss = doomed_reported;
      full_cycles = 0;
      for (int k = 0; k < 22; k++) begin
        run(1);
        if (dut.fail_count == 2'd2) full_cycles++;
      end
      check(full_cycles >= 18, $sformatf("report queue full for %0d of 22 cycles", full_cycles));
      check(outstanding == 5'd8 && !first_valid && !norm_valid,
            $sformatf("%0d outstanding or a head shown while the reports wait", outstanding));
      merge_hold = 1'b0;
      run(40);
      check(doomed_reported - reported_before_loss == 11,
            $sformatf("%0d children reported failed, 11 were held", doomed_reported - reported_before_loss));
      check(!in_table[held_child], $sformatf("child %0d neither completed nor reported", held_child));
      drain("after the completion of a held child");
      end_test();
    end

    // ---------------------------------------------------------------- reset
    for (int q = 0; q < 2; q++) begin
      begin_test($sformatf("reset with children held, push to the %s in the first cycle after it", queue_name(q == 1)));
      quiet_knobs();
      fill(3, 5);
      take_percent = 100;
      run(30);
      push_at_release = 1'b1;
      first_percent   = q == 1 ? 100 : 0;
      reset_dut();
      push_at_release = 1'b0;
      check(pushes > 0 && (q == 1 ? first_queue.size() : norm_queue.size()) == 1, "no push in the first cycle");
      run(4);
      drain("after the reset");
      end_test();
    end

    // ---------------------------------------------------------------- random
    for (int phase = 0; phase < 4; phase++) begin
      begin_test($sformatf("random traffic, phase %0d", phase));
      quiet_knobs();
      push_percent       = phase == 1 ? 40 : 15;
      first_percent      = phase == 2 ? 60 : 30;
      take_percent       = phase == 3 ? 40 : 90;
      drop_percent       = phase == 0 ? 10 : 35;
      completion_percent = phase == 1 ? 10 : 40;
      ready_percent      = phase == 3 ? 40 : 85;
      loss_per_mille     = phase == 2 ? 10 : 3;
      reset_per_mille    = phase == 3 ? 1 : 0;
      hold_after_loss    = phase == 0 ? 0 : 30;
      stale_percent      = 20;
      for (int block = 0; block < 100; block++) begin
        // a directed loss after a take now and then, on top of the random ones
        if (block % 5 == 0) begin
          loss_after_take = block % 2;
          loss_take_queue = (block / 5) % 3;
          pushes_after_loss = 3;
        end
        run(1000);
      end
      drain($sformatf("random phase %0d", phase));
      end_test();
    end

    // ---------------------------------------------------------------- coverage of the aims
    begin_test("cases reached");
    check(drops_close[1] > 0 && drops_close[0] > 0,
          $sformatf("drops within three cycles: first %0d, ordinary %0d", drops_close[1], drops_close[0]));
    check(losses_after_take[1] > 0 && losses_after_take[0] > 0,
          $sformatf("losses in the cycle after a take: first %0d, ordinary %0d", losses_after_take[1], losses_after_take[0]));
    check(losses_at_take[1] > 0 && losses_at_take[0] > 0,
          $sformatf("losses in the cycle of a take: first %0d, ordinary %0d", losses_at_take[1], losses_at_take[0]));
    check(GIVE_DELAY == 0 || losses_after_pending_give > 0, "no loss between a take and its give");
    check(stale_completions > 0 && resets > 0, "no stale completion or no reset");
    $display("queue: %0d pushes, %0d gives, %0d drops, %0d completions, %0d losses, %0d failures reported, %0d resets",
             pushes, gives, drops, completions, losses_seen, doomed_reported, resets);
    $display("queue: drops close together %0d/%0d, losses after a take %0d/%0d, at a take %0d/%0d (first/ordinary)",
             drops_close[1], drops_close[0], losses_after_take[1], losses_after_take[0],
             losses_at_take[1], losses_at_take[0]);
    end_test();

    $display("queue: %0d passed, %0d failed (%0d checks, %0d errors)", tests_passed, tests_failed, checks, errors);
    $finish;
  end

  // time limit
  initial begin
    #100ms;
    $display("queue: time limit reached");
    $display("queue: %0d passed, %0d failed (%0d checks, %0d errors)", tests_passed, tests_failed + 1, checks, errors + 1);
    $finish;
  end
endmodule
