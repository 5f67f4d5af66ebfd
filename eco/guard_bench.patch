--- a/tb/spm_bench.sv
+++ b/tb/spm_bench.sv
@@ -41,6 +41,46 @@
     logic [1:0]  status;
   } ring_reply_t;
 
+  typedef struct {
+    longint serial;
+    bit write;
+    int partition;
+    int sub_bank;
+    bit release_flag;
+    int accepted;
+    int popped;
+  } traced_access_t;
+
+  typedef struct {
+    int access;
+    int arrival;
+    int sub_bank;
+    bit write;
+    bit release_flag;
+    bit parks;
+    int state;
+    int failed_state;
+    int granted;
+    int wake;
+  } traced_request_t;
+
+  // what a replay of the guard saw happen, counted for the runs that need it
+  typedef struct {
+    int forced;
+    int forced_moved;
+    int forced_twice;
+    int forced_continued;
+    int lost_at_three;
+    int lost_after_forced;
+    int lost_after_parking;
+    int parked_writes_forced;
+    int lost_after_walk;
+    int forced_after_walk;
+    int walk_blocked;
+    int no_place_waits;
+    int stopped_cycles;
+  } guard_events_t;
+
   class bench;
 
     localparam int READ_LATENCY = 8;
@@ -251,6 +291,9 @@
         fail($sformatf("%s: read of %h returned %h, the rules give %h",
                        port_names[port], entry.request.address, vif.rsp_rdata[port], entry.expected));
       end
+      if (tracing) begin
+        trace_response(port, entry.request.serial);
+      end
       model.read_returned(port);
     endfunction
 
@@ -273,6 +316,9 @@
         fail($sformatf("%s: request accepted while the tile pitch was being written", port_names[port]));
       end
       model.accept(request);
+      if (tracing) begin
+        trace_accept(port, request);
+      end
       if (item.write) begin
         write_log.push_back(request.location);
       end else begin
@@ -2421,6 +2467,839 @@
       end
     endtask
 
+    // eco revision: dma starvation guard, judged at the top's ports
+
+    localparam int GUARD_PARTITION = 5;
+    localparam int GUARD_BANK = 1;
+    localparam int HOLD_PARTITION = 2;
+    localparam int GUARD_STREAM = 60;
+    localparam int GUARD_WAIT = 4;
+    localparam int ARRIVAL_AFTER_ACCEPT = 2;
+    localparam int RESPONSE_AFTER_POP = 2;
+    localparam int ORDER_ENTRIES = 8;
+    localparam int REQUEST_WAITING = 0;
+    localparam int REQUEST_CHECKED = 1;
+    localparam int REQUEST_DONE = 2;
+    localparam int REQUEST_PARKED = 3;
+    localparam int REQUEST_NO_PLACE = 4;
+
+    // accesses of each port while a trial is traced, in acceptance order
+    bit tracing = 1'b0;
+    longint trace_start = 0;
+    int trace_length = 0;
+    traced_access_t accesses[4][$];
+    int walk_ordered = -1;
+    int walk_answered = -1;
+    int guard_line = 0;
+    guard_events_t run_events = '{default: 0};
+
+    // arrivals and port 3 places of the last replay
+    int replay_arrival[4][$];
+    int replay_taken[$];
+
+    function void trace_accept(int port, request_t request);
+      traced_access_t access;
+      int index;
+      index = request.location / LINES;
+      access.serial = request.serial;
+      access.write = request.write;
+      access.partition = index % PARTITIONS;
+      access.sub_bank = index / PARTITIONS;
+      access.release_flag = request.release_flag;
+      access.accepted = int'(cycle - trace_start);
+      access.popped = -1;
+      accesses[port].push_back(access);
+    endfunction
+
+    function void trace_response(int port, longint serial);
+      foreach (accesses[port][n]) begin
+        if (accesses[port][n].serial == serial) begin
+          accesses[port][n].popped = int'(cycle - trace_start) - RESPONSE_AFTER_POP;
+          return;
+        end
+      end
+    endfunction
+
+    function int round_robin(int pointer, logic [3:0] request);
+      for (int step = 0; step < 4; step++) begin
+        if (request[(pointer + step) % 4]) begin
+          return (pointer + step) % 4;
+        end
+      end
+      return -1;
+    endfunction
+
+    function int later(int first, int second);
+      return first > second ? first : second;
+    endfunction
+
+    // replays the traced partition's arbitration through spm_ref_guard from what the top's ports
+    // saw. a request reaches the partition two cycles after its acceptance at the earliest, in
+    // port order, with one of the port's four credits for the partition and, for a read, with
+    // fewer than eight reads of the port not yet popped. a read is popped three cycles after its
+    // grant, or in the cycle after the port's previous pop, and is answered two cycles later, so
+    // every response gives the cycle of its pop, and places and credits follow from the replayed
+    // grants. ports 0 to 2 carry only requests that pass their checks.
+    function int replay_guard(int first_pointer, int wake_delay, int walk_start, int parking[$],
+                              bit stop_early, bit report, output guard_events_t events);
+      spm_ref_guard guard;
+      traced_request_t requests[4][$];
+      traced_request_t request;
+      int next_access[4];
+      int last_arrival[4];
+      int reads_issued[4][$];
+      int credits[4][$];
+      int avails[4][];
+      int pops_before[4][];
+      int avails_so_far[4];
+      int taken[4];
+      int counted_heads[$];
+      int mismatches;
+      int length;
+      int dma_count;
+      bit last_grant_forced;
+      bit walk_since_grant;
+      int forced_in_trace;
+      int parked_for;
+      int woken_at;
+
+      length = trace_length;
+      guard = new();
+      guard.pointer[GUARD_BANK] = first_pointer;
+      events = '{default: 0};
+      mismatches = 0;
+      dma_count = 0;
+      last_grant_forced = 1'b0;
+      walk_since_grant = 1'b0;
+      forced_in_trace = 0;
+      woken_at = -1;
+      parked_for = 0;
+      replay_taken.delete();
+
+      // pops of the partition's reads, from the responses
+      for (int port = 0; port < 4; port++) begin
+        avails[port] = new[length + 4];
+        pops_before[port] = new[length + 4];
+        foreach (accesses[port][n]) begin
+          if (!accesses[port][n].write && accesses[port][n].partition == GUARD_PARTITION
+              && accesses[port][n].popped >= 0 && accesses[port][n].popped + 1 < length + 4) begin
+            pops_before[port][accesses[port][n].popped + 1]++;
+          end
+        end
+        for (int i = 1; i < length + 4; i++) begin
+          pops_before[port][i] += pops_before[port][i - 1];
+        end
+        next_access[port] = 0;
+        last_arrival[port] = -1;
+        avails_so_far[port] = 0;
+        replay_arrival[port].delete();
+      end
+
+      for (int i = 0; i < length; i++) begin
+        logic [3:0] offered[4];
+        bit walk;
+        int candidate;
+        bit dma_offered;
+        bit dma_priority;
+        bit head_valid;
+        bit head_granted;
+        bit head_parked;
+        bit granted_forced;
+        int count_before;
+
+        if (stop_early && mismatches != 0) begin
+          return mismatches;
+        end
+
+        // return places taken in this cycle
+        for (int port = 0; port < 4; port++) begin
+          avails_so_far[port] += avails[port][i];
+          taken[port] = avails_so_far[port] - pops_before[port][i];
+        end
+        replay_taken.push_back(taken[3]);
+
+        // arrivals at the partition that the credits and the order queue allow by now
+        for (int port = 0; port < 4; port++) begin
+          while (next_access[port] < accesses[port].size()) begin
+            traced_access_t access;
+            int arrival;
+            access = accesses[port][next_access[port]];
+            arrival = later(access.accepted + ARRIVAL_AFTER_ACCEPT, last_arrival[port] + 1);
+            if (!access.write && reads_issued[port].size() >= ORDER_ENTRIES) begin
+              int blocking;
+              blocking = reads_issued[port][reads_issued[port].size() - ORDER_ENTRIES];
+              if (accesses[port][blocking].popped < 0) begin
+                break;
+              end
+              arrival = later(arrival, accesses[port][blocking].popped);
+            end
+            if (access.partition == GUARD_PARTITION && requests[port].size() >= QUEUE_DEPTH) begin
+              if (credits[port].size() <= requests[port].size() - QUEUE_DEPTH) begin
+                break;
+              end
+              arrival = later(arrival, credits[port][requests[port].size() - QUEUE_DEPTH] + 1);
+            end
+            last_arrival[port] = arrival;
+            replay_arrival[port].push_back(arrival);
+            if (!access.write) begin
+              reads_issued[port].push_back(next_access[port]);
+            end
+            if (access.partition == GUARD_PARTITION) begin
+              request.access = next_access[port];
+              request.arrival = arrival;
+              request.sub_bank = access.sub_bank;
+              request.write = access.write;
+              request.release_flag = access.release_flag;
+              request.parks = 1'b0;
+              if (port == 3) begin
+                foreach (parking[p]) begin
+                  if (parking[p] == dma_count) begin
+                    request.parks = 1'b1;
+                  end
+                end
+                dma_count++;
+              end
+              request.state = REQUEST_WAITING;
+              request.failed_state = REQUEST_WAITING;
+              request.granted = -1;
+              request.wake = -1;
+              requests[port].push_back(request);
+            end
+            next_access[port]++;
+          end
+        end
+        walk = walk_start >= 0 && i >= walk_start && i <= walk_start + WALK_CYCLES;
+
+        // a dma request that failed its check in cycle i - 1 is the head again in cycle i, and a
+        // younger one granted in cycle i - 1 is squashed
+        foreach (requests[3][r]) begin
+          if (requests[3][r].state == REQUEST_CHECKED && requests[3][r].granted == i - 2) begin
+            requests[3][r].state = requests[3][r].failed_state;
+            if (requests[3][r].state == REQUEST_PARKED) begin
+              parked_for = 0;
+            end
+            foreach (requests[3][y]) begin
+              if (y > r && requests[3][y].state == REQUEST_CHECKED && requests[3][y].granted == i - 1) begin
+                requests[3][y].state = REQUEST_WAITING;
+                requests[3][y].granted = -1;
+              end
+            end
+          end
+        end
+
+        // checks of the grants of cycle i - 1
+        for (int port = 0; port < 4; port++) begin
+          foreach (requests[port][r]) begin
+            traced_access_t access;
+            int previous_pop;
+            int expected_pop;
+            if (requests[port][r].state != REQUEST_CHECKED || requests[port][r].granted != i - 1) begin
+              continue;
+            end
+            access = accesses[port][requests[port][r].access];
+            if (port == 3 && requests[port][r].parks) begin
+              requests[port][r].parks = 1'b0;
+              requests[port][r].failed_state = REQUEST_PARKED;
+              continue;
+            end
+            if (!access.write && taken[port] > RETURN_PLACES) begin
+              if (port == 3) begin
+                requests[port][r].failed_state = REQUEST_NO_PLACE;
+                continue;
+              end
+              mismatches++;
+              if (report) begin
+                $display("  replay cycle %0d: a %s read finds no return place, which the replay does not model",
+                         i, port_names[port]);
+              end
+            end
+            requests[port][r].state = REQUEST_DONE;
+            credits[port].push_back(i + 1);
+            if (!access.write) begin
+              avails[port][i + 1]++;
+              previous_pop = -1;
+              for (int n = requests[port][r].access - 1; n >= 0; n--) begin
+                if (!accesses[port][n].write) begin
+                  previous_pop = accesses[port][n].popped;
+                  break;
+                end
+              end
+              expected_pop = later(i + 2, previous_pop + 1);
+              if (access.popped != expected_pop) begin
+                mismatches++;
+                if (report && mismatches <= 12) begin
+                  $display("  replay cycle %0d: %s read granted in cycle %0d answered in cycle %0d, expected in cycle %0d",
+                           i, port_names[port], i - 1, access.popped + RESPONSE_AFTER_POP,
+                           expected_pop + RESPONSE_AFTER_POP);
+                end
+              end
+            end
+          end
+        end
+
+        // releases performed in cycle i wake the parked dma request of their sub-bank
+        for (int port = 0; port < 3; port++) begin
+          foreach (requests[port][r]) begin
+            if (requests[port][r].granted == i - 1 && requests[port][r].release_flag) begin
+              foreach (requests[3][d]) begin
+                if (requests[3][d].state == REQUEST_PARKED && requests[3][d].wake < 0
+                    && requests[3][d].sub_bank == requests[port][r].sub_bank) begin
+                  requests[3][d].wake = i + wake_delay;
+                end
+              end
+            end
+          end
+        end
+        foreach (requests[3][d]) begin
+          if (requests[3][d].state == REQUEST_PARKED) begin
+            parked_for++;
+            if (requests[3][d].wake >= 0 && requests[3][d].wake <= i) begin
+              requests[3][d].state = REQUEST_WAITING;
+              woken_at = i;
+            end
+          end
+        end
+
+        // offers
+        for (int bank = 0; bank < 4; bank++) begin
+          offered[bank] = 4'b0000;
+        end
+        for (int port = 0; port < 3; port++) begin
+          foreach (requests[port][r]) begin
+            if (requests[port][r].state == REQUEST_WAITING) begin
+              if (requests[port][r].arrival < i && !walk) begin
+                offered[requests[port][r].sub_bank][port] = 1'b1;
+              end
+              break;
+            end
+          end
+        end
+        candidate = -1;
+        foreach (requests[3][r]) begin
+          if (requests[3][r].state != REQUEST_DONE && requests[3][r].state != REQUEST_CHECKED
+              && requests[3][r].arrival < i) begin
+            candidate = r;
+            break;
+          end
+        end
+        dma_offered = 1'b0;
+        dma_priority = 1'b0;
+        head_valid = candidate >= 0;
+        head_parked = 1'b0;
+        if (candidate >= 0) begin
+          request = requests[3][candidate];
+          head_parked = request.state == REQUEST_PARKED;
+          dma_offered = !walk && (request.state == REQUEST_WAITING
+                                  || (request.state == REQUEST_NO_PLACE && taken[3] <= RETURN_PLACES));
+          dma_priority = guard.has_priority(request.write, taken[3] <= RETURN_PLACES);
+          if (dma_offered) begin
+            offered[request.sub_bank][3] = 1'b1;
+          end
+          if (walk && guard.count == GUARD_WAIT && request.state == REQUEST_NO_PLACE && taken[3] <= RETURN_PLACES) begin
+            events.walk_blocked++;
+          end
+          if (!walk && guard.count == GUARD_WAIT && request.state == REQUEST_NO_PLACE && taken[3] > RETURN_PLACES
+              && offered[request.sub_bank] != 4'b0000) begin
+            events.no_place_waits++;
+          end
+        end
+        if (walk && (offered[0] | offered[1] | offered[2] | offered[3]) == 4'b0000) begin
+          for (int port = 0; port < 3; port++) begin
+            foreach (requests[port][r]) begin
+              if (requests[port][r].state == REQUEST_WAITING && requests[port][r].arrival < i) begin
+                events.stopped_cycles++;
+                break;
+              end
+            end
+          end
+        end
+
+        // arbitration
+        count_before = guard.count;
+        head_granted = 1'b0;
+        granted_forced = 1'b0;
+        for (int bank = 0; bank < 4; bank++) begin
+          int choice;
+          int winner;
+          int pointer_before;
+          if (offered[bank] == 4'b0000) begin
+            continue;
+          end
+          pointer_before = guard.pointer[bank];
+          choice = round_robin(pointer_before, offered[bank]);
+          winner = guard.arbitrate(bank, offered[bank], dma_priority);
+          if (winner == 3) begin
+            head_granted = 1'b1;
+            requests[3][candidate].state = REQUEST_CHECKED;
+            requests[3][candidate].granted = i;
+            if (choice != 3) begin
+              int own;
+              granted_forced = 1'b1;
+              events.forced++;
+              forced_in_trace++;
+              if (forced_in_trace == 2) begin
+                events.forced_twice++;
+              end
+              if (pointer_before != 0) begin
+                events.forced_moved++;
+              end
+              if (walk_since_grant) begin
+                events.forced_after_walk++;
+              end
+              if (woken_at >= 0 && request.write && parked_for >= GUARD_WAIT) begin
+                events.parked_writes_forced++;
+              end
+              own = 0;
+              foreach (counted_heads[c]) begin
+                own += counted_heads[c] == candidate;
+              end
+              if (own < GUARD_WAIT) begin
+                events.forced_continued++;
+              end
+            end
+          end else begin
+            foreach (requests[winner][r]) begin
+              if (requests[winner][r].state == REQUEST_WAITING) begin
+                requests[winner][r].state = REQUEST_CHECKED;
+                requests[winner][r].granted = i;
+                break;
+              end
+            end
+            if (offered[bank][3] && count_before < GUARD_WAIT) begin
+              if (count_before == GUARD_WAIT - 1) begin
+                events.lost_at_three++;
+              end
+              if (last_grant_forced) begin
+                events.lost_after_forced++;
+              end
+              if (woken_at >= 0 && parked_for >= GUARD_WAIT) begin
+                events.lost_after_parking++;
+              end
+              if (walk_since_grant) begin
+                events.lost_after_walk++;
+              end
+            end
+          end
+        end
+
+        // heads of the waiting cycles since the last dma grant
+        if (head_granted) begin
+          counted_heads.delete();
+        end else if (head_valid && !head_parked && !walk) begin
+          counted_heads.push_back(candidate);
+        end
+        guard.step(head_valid, head_granted, head_parked, walk);
+        if (head_granted) begin
+          last_grant_forced = granted_forced;
+          walk_since_grant = 1'b0;
+          woken_at = -1;
+          parked_for = 0;
+        end
+        if (walk) begin
+          walk_since_grant = 1'b1;
+        end
+      end
+
+      // every access reached the partition and every request there was performed
+      for (int port = 0; port < 4; port++) begin
+        if (next_access[port] != accesses[port].size()) begin
+          mismatches++;
+          if (report) begin
+            $display("  replay: %0d %s requests never reach the partition", accesses[port].size() - next_access[port],
+                     port_names[port]);
+          end
+        end
+        foreach (requests[port][r]) begin
+          if (requests[port][r].state != REQUEST_DONE) begin
+            mismatches++;
+            if (report) begin
+              $display("  replay: %s request accepted in cycle %0d is never performed", port_names[port],
+                       accesses[port][requests[port][r].access].accepted);
+            end
+          end
+        end
+      end
+      return mismatches;
+    endfunction
+
+    // the walk's start and the wake of a parked request are not given to the cycle, so the
+    // replay is tried with each start between the ring write and its reply, each wake delay and
+    // each pointer that the sub-bank may hold when the trace starts
+    task check_guard_trace(string what, int parking[$], bit walked, output guard_events_t events);
+      int starts[$];
+      int best;
+      int best_start;
+      int best_wake;
+      int best_pointer;
+      int mismatches;
+      bit fitted;
+      guard_events_t found;
+
+      if (walked) begin
+        for (int start = walk_ordered; start <= walk_answered; start++) begin
+          starts.push_back(start);
+        end
+      end else begin
+        starts.push_back(-1);
+      end
+      best = -1;
+      fitted = 1'b0;
+      for (int wake = 1; wake <= 3; wake++) begin
+        bit fits;
+        fits = 1'b0;
+        if (parking.size() == 0 && wake > 1) begin
+          break;
+        end
+        foreach (starts[s]) begin
+          for (int pointer = 0; pointer < 4 && !fits; pointer++) begin
+            mismatches = replay_guard(pointer, wake, starts[s], parking, 1'b1, 1'b0, found);
+            if (mismatches == 0) begin
+              fits = 1'b1;
+              if (!fitted) begin
+                events = found;
+                accumulate(found);
+                fitted = 1'b1;
+                best_start = starts[s];
+                best_wake = wake;
+                best_pointer = pointer;
+                if (trace) begin
+                  $display("%s: replay matches with pointer %0d, wake delay %0d, walk from trace cycle %0d",
+                           what, pointer, wake, starts[s]);
+                end
+              end
+            end
+          end
+        end
+        if (!fits) begin
+          wake_fits[wake] = 1'b0;
+        end
+      end
+      if (!fitted) begin
+        best = -1;
+        foreach (starts[s]) begin
+          for (int pointer = 0; pointer < 4; pointer++) begin
+            mismatches = replay_guard(pointer, 1, starts[s], parking, 1'b0, 1'b0, found);
+            if (best < 0 || mismatches < best) begin
+              best = mismatches;
+              best_start = starts[s];
+              best_pointer = pointer;
+            end
+          end
+        end
+        fail($sformatf("%s: partition %0d's grants, as the top's ports show them, differ from the guard's rules in %0d places, closest replay below",
+                       what, GUARD_PARTITION, best));
+        best_wake = 1;
+        $display("%s: replay with pointer %0d, wake delay %0d, walk from trace cycle %0d", what, best_pointer,
+                 best_wake, best_start);
+      end
+      void'(replay_guard(best_pointer, best_wake, best_start, parking, 1'b0, !fitted, found));
+    endtask
+
+    // the cycle in which a woken request is offered again is not given, but it is the same for
+    // every trial of a run
+    bit wake_fits[4] = '{1'b1, 1'b1, 1'b1, 1'b1};
+
+    function void require_one_wake();
+      if (!wake_fits[1] && !wake_fits[2] && !wake_fits[3]) begin
+        fail("no single delay from a release to the wake of a parked request fits every trial");
+      end
+    endfunction
+
+    function void accumulate(guard_events_t events);
+      run_events.forced += events.forced;
+      run_events.forced_moved += events.forced_moved;
+      run_events.forced_twice += events.forced_twice;
+      run_events.forced_continued += events.forced_continued;
+      run_events.lost_at_three += events.lost_at_three;
+      run_events.lost_after_forced += events.lost_after_forced;
+      run_events.lost_after_parking += events.lost_after_parking;
+      run_events.parked_writes_forced += events.parked_writes_forced;
+      run_events.lost_after_walk += events.lost_after_walk;
+      run_events.forced_after_walk += events.forced_after_walk;
+      run_events.walk_blocked += events.walk_blocked;
+      run_events.no_place_waits += events.no_place_waits;
+      run_events.stopped_cycles += events.stopped_cycles;
+    endfunction
+
+    function void require_event(int seen, int least, string what);
+      if (seen < least) begin
+        fail($sformatf("the run saw %0d cases of %s, it needs %0d", seen, what, least));
+      end
+    endfunction
+
+    // a dma read that failed for want of a place and found none in the nine cycles after it
+    // reached the partition is granted in the first cycle t with a free place, so it is popped in
+    // cycle t + 3 and answered two cycles later (Fiddlehead-SPM interface, ECO revision)
+    function void check_place_wait(string what, int sub_bank);
+      int waiting;
+      int sent;
+      int freed;
+      waiting = -1;
+      foreach (accesses[3][n]) begin
+        if (accesses[3][n].partition == GUARD_PARTITION && accesses[3][n].sub_bank == sub_bank && waiting < 0) begin
+          waiting = n;
+        end
+      end
+      if (waiting < 0 || waiting >= replay_arrival[3].size()) begin
+        fail($sformatf("%s: no dma read reached sub-bank %0d", what, sub_bank));
+        return;
+      end
+      sent = replay_arrival[3][waiting];
+      for (int i = sent + 1; i <= sent + 9 && i < replay_taken.size(); i++) begin
+        if (replay_taken[i] <= RETURN_PLACES) begin
+          return;
+        end
+      end
+      freed = -1;
+      for (int i = sent + 10; i < replay_taken.size(); i++) begin
+        if (replay_taken[i] <= RETURN_PLACES) begin
+          freed = i;
+          break;
+        end
+      end
+      if (freed < 0) begin
+        fail($sformatf("%s: no free return place after the dma read waited", what));
+        return;
+      end
+      if (accesses[3][waiting].popped != freed + 3) begin
+        fail($sformatf("%s: dma read at the partition in trace cycle %0d, place free in cycle %0d, answered in cycle %0d, expected in cycle %0d",
+                       what, sent, freed, accesses[3][waiting].popped + RESPONSE_AFTER_POP,
+                       freed + 3 + RESPONSE_AFTER_POP));
+      end
+    endfunction
+
+    function logic [13:0] guard_address(int partition, int sub_bank);
+      guard_line = (guard_line + 1) % 400;
+      return address_at(partition, sub_bank, 60 + guard_line);
+    endfunction
+
+    function void push_at(int port, bit write, logic [13:0] address, logic [127:0] data,
+                          logic [3:0] op_id, bit acquire, bit release_flag, longint when,
+                          bit expecting = 1'b0, logic [127:0] expected = '0);
+      stimulus_t item;
+      item.write = write;
+      item.address = address;
+      item.data = data;
+      item.op_id = op_id;
+      item.acquire = acquire;
+      item.release_flag = release_flag;
+      item.not_before = when;
+      item.has_expected = expecting;
+      item.expected = expected;
+      stimulus[port].push_back(item);
+    endfunction
+
+    // vec holds a line of HOLD_PARTITION, so the dma read of it keeps the three dma reads behind
+    // it in GUARD_PARTITION from being popped, and the next dma read there fails for want of a
+    // place while mat0 and mat1 (and vec, for vec_stream requests) stream reads from its
+    // sub-bank, whose responses give their grants. the parked dma write waits on a read that
+    // mat0 holds and releases from its stream, so that round-robin does not favour the dma port
+    // when the write wakes. a younger dma write queued right behind the waiting read loses the
+    // arbitration during the read's check. a delay below 0 leaves out the second held read, the
+    // parked dma write or the clear walk.
+    task guard_trial(string what, int stream_delay, int read_delay, int release_delay, int second_release,
+                     int parked_release, int walk_delay, int vec_stream = 0, bit younger_write = 1'b0);
+      logic [13:0] held_first;
+      logic [13:0] held_second;
+      logic [13:0] parked_line;
+      logic [13:0] lines[$];
+      logic [127:0] values[$];
+      logic [127:0] first_data;
+      logic [127:0] second_data;
+      logic [127:0] parked_data;
+      guard_events_t events;
+      int parking[$];
+      longint start;
+      int dma_index;
+
+      // holds and the lines the dma reads
+      held_first = guard_address(HOLD_PARTITION, 0);
+      held_second = guard_address(HOLD_PARTITION, 2);
+      parked_line = guard_address(GUARD_PARTITION, GUARD_BANK);
+      void'(push(2, 1'b1, held_first, 4'd4, 1'b1, 1'b0));
+      if (second_release >= 0) begin
+        void'(push(2, 1'b1, held_second, 4'd4, 1'b1, 1'b0));
+      end
+      if (parked_release >= 0) begin
+        void'(push(0, 1'b0, parked_line, 4'd6, 1'b1, 1'b0));
+      end
+      for (int i = 0; i < 5; i++) begin
+        lines.push_back(guard_address(GUARD_PARTITION, i < 3 ? (GUARD_BANK + 1 + i) % 4 : GUARD_BANK));
+        values.push_back(push(3, 1'b1, lines[i], 4'd0));
+      end
+      drain();
+      first_data = fresh_data(2);
+      second_data = fresh_data(2);
+
+      foreach (accesses[port]) begin
+        accesses[port].delete();
+      end
+      walk_ordered = -1;
+      walk_answered = -1;
+      @(negedge vif.clk);
+      trace_start = cycle;
+      tracing = 1'b1;
+      start = cycle + 3;
+
+      // dma: held read, three reads that take the places, then the waiting reads
+      dma_index = 0;
+      push_at(3, 1'b0, held_first, '0, 4'd5, 1'b0, 1'b0, start, 1'b1, first_data);
+      push_at(3, 1'b0, lines[0], '0, 4'd5, 1'b0, 1'b0, start, 1'b1, values[0]);
+      dma_index++;
+      if (second_release >= 0) begin
+        push_at(3, 1'b0, held_second, '0, 4'd5, 1'b0, 1'b0, start, 1'b1, second_data);
+      end
+      push_at(3, 1'b0, lines[1], '0, 4'd5, 1'b0, 1'b0, start, 1'b1, values[1]);
+      push_at(3, 1'b0, lines[2], '0, 4'd5, 1'b0, 1'b0, start, 1'b1, values[2]);
+      dma_index += 2;
+      if (parked_release >= 0) begin
+        parked_data = fresh_data(3);
+        push_at(3, 1'b1, parked_line, parked_data, 4'd5, 1'b0, 1'b0, start);
+        parking.push_back(dma_index);
+        dma_index++;
+      end
+      push_at(3, 1'b0, lines[3], '0, 4'd5, 1'b0, 1'b0, start + read_delay, 1'b1, values[3]);
+      if (younger_write) begin
+        push_at(3, 1'b1, guard_address(GUARD_PARTITION, GUARD_BANK), fresh_data(3), 4'd5, 1'b0, 1'b0,
+                start + read_delay);
+      end
+      if (second_release >= 0) begin
+        push_at(3, 1'b0, lines[4], '0, 4'd5, 1'b0, 1'b0, start + read_delay + 14, 1'b1, values[4]);
+      end
+
+      // mat0 and mat1 stream reads from the sub-bank of the waiting read
+      for (int i = 0; i < GUARD_STREAM; i++) begin
+        if (i == parked_release) begin
+          push_at(0, 1'b0, parked_line, '0, 4'd6, 1'b0, 1'b1, start + stream_delay + i);
+        end
+        for (int port = 0; port < 2; port++) begin
+          void'(push(port, 1'b0, guard_address(GUARD_PARTITION, GUARD_BANK), 4'(port), 1'b0, 1'b0,
+                     start + stream_delay + i));
+        end
+      end
+
+      // vec's own reads from the sub-bank go ahead of its releases
+      for (int i = 0; i < vec_stream; i++) begin
+        void'(push(2, 1'b0, guard_address(GUARD_PARTITION, GUARD_BANK), 4'd2, 1'b0, 1'b0, start + stream_delay + i));
+      end
+
+      // vec's releases in time order
+      for (int moment = 0; moment <= 200; moment++) begin
+        if (moment == release_delay) begin
+          push_at(2, 1'b1, held_first, first_data, 4'd4, 1'b0, 1'b1, start + moment);
+        end
+        if (moment == second_release) begin
+          push_at(2, 1'b1, held_second, second_data, 4'd4, 1'b0, 1'b1, start + moment);
+        end
+      end
+
+      if (walk_delay >= 0) begin
+        cycles(walk_delay);
+        walk_ordered = int'(cycle - trace_start);
+        ring_write(partition_hop(GUARD_PARTITION), REG_CLEAR, 24'd1);
+        walk_answered = int'(cycle - trace_start);
+        model.clear_partition(GUARD_PARTITION);
+      end
+      drain(3000);
+      tracing = 1'b0;
+      trace_length = int'(cycle - trace_start) + 1;
+      check_guard_trace(what, parking, walk_delay >= 0, events);
+      if (parked_release < 0 && walk_delay < 0) begin
+        check_place_wait(what, GUARD_BANK);
+      end
+      if (trace) begin
+        $display("%s: %0d cycles traced, forced %0d, continued %0d, lost at three %0d, lost after a forced win %0d, after parking %0d, after a walk %0d, walk blocked %0d, waits without a place %0d",
+                 what, trace_length, events.forced, events.forced_continued, events.lost_at_three,
+                 events.lost_after_forced, events.lost_after_parking, events.lost_after_walk, events.walk_blocked,
+                 events.no_place_waits);
+      end
+    endtask
+
+    // the dma read waits four cycles and wins the next arbitration that it is eligible for,
+    // over whichever matrix port round-robin would have chosen
+    task run_guard_win();
+      for (int release_delay = 0; release_delay <= 24; release_delay++) begin
+        for (int stream_delay = 0; stream_delay < 2; stream_delay++) begin
+          guard_trial($sformatf("guard_win release %0d stream %0d", release_delay, stream_delay),
+                      stream_delay, 0, release_delay, -1, -1, -1);
+        end
+      end
+
+      // with vec in the stream as well, round-robin cycles over three ports
+      for (int vec_stream = 2; vec_stream <= 12; vec_stream++) begin
+        for (int stream_delay = 0; stream_delay < 3; stream_delay++) begin
+          guard_trial($sformatf("guard_win vec %0d stream %0d", vec_stream, stream_delay),
+                      stream_delay, 0, 0, -1, -1, -1, vec_stream);
+        end
+      end
+
+      // the younger dma write is counted in the cycle of the read's failed check, and the read
+      // continues that count, so it is forced after three cycles of its own when a place frees
+      // then and round-robin would give the arbitration to mat1
+      for (int vec_stream = 2; vec_stream <= 12; vec_stream++) begin
+        for (int stream_delay = 0; stream_delay < 3; stream_delay++) begin
+          guard_trial($sformatf("guard_win younger vec %0d stream %0d", vec_stream, stream_delay),
+                      stream_delay, 0, 0, -1, -1, -1, vec_stream, 1'b1);
+        end
+      end
+      require_event(run_events.forced, 10, "a forced dma win over round-robin");
+      require_event(run_events.forced_moved, 1, "a forced win where the pointer was not at port 0");
+      require_event(run_events.lost_at_three, 1, "a dma read that lost round-robin after three counted cycles");
+      require_event(run_events.forced_continued, 1, "a forced win after fewer than four counted cycles of the head's own");
+    endtask
+
+    // a dma read that lacks a return place is not granted however long it has waited
+    task run_guard_no_place();
+      for (int release_delay = 40; release_delay <= 70; release_delay += 15) begin
+        for (int stream_delay = 0; stream_delay < 2; stream_delay++) begin
+          guard_trial($sformatf("guard_no_place release %0d stream %0d", release_delay, stream_delay),
+                      stream_delay, 0, release_delay, -1, -1, -1);
+        end
+      end
+      require_event(run_events.no_place_waits, 100, "a cycle with the count at four and no place free");
+      require_event(run_events.forced, 1, "a forced dma win over round-robin");
+    endtask
+
+    // cycles parked on a hazard do not count: the parked dma write is granted by round-robin
+    // when it is woken, and the read behind it is forced only after a wait of its own
+    task run_guard_parked();
+      for (int parked_release = 10; parked_release <= 22; parked_release += 4) begin
+        for (int stream_delay = 0; stream_delay < 2; stream_delay++) begin
+          guard_trial($sformatf("guard_parked release %0d stream %0d", parked_release, stream_delay),
+                      stream_delay, 14, parked_release + 20, -1, parked_release, -1);
+        end
+      end
+      require_one_wake();
+      require_event(run_events.lost_after_parking, 2, "a woken dma write that lost round-robin");
+      require_event(run_events.forced, 1, "a forced dma win over round-robin");
+    endtask
+
+    // no grant while a ring clear walk stops the partition, and the count is held through it;
+    // the waiting read is sent at times that leave its count from 0 to 4 when the walk starts
+    task run_guard_walk();
+      for (int read_delay = 24; read_delay <= 40; read_delay++) begin
+        for (int stream_delay = 0; stream_delay < 2; stream_delay++) begin
+          guard_trial($sformatf("guard_walk read %0d stream %0d", read_delay, stream_delay),
+                      stream_delay, read_delay, 50, -1, -1, 0);
+        end
+      end
+      require_event(run_events.stopped_cycles, 1, "a cycle in which the walk stopped a waiting request");
+      require_event(run_events.walk_blocked, 1, "a walk cycle with the count at four and a free place");
+      require_event(run_events.forced_after_walk, 1, "a forced win after a walk");
+      require_event(run_events.lost_after_walk, 1, "a dma read that lost round-robin after a walk held its count below four");
+    endtask
+
+    // after a forced win the count starts again from 0, so the next dma read is left to
+    // round-robin and is forced only after four cycles of its own
+    task run_guard_restart();
+      for (int second_release = 1; second_release <= 12; second_release++) begin
+        guard_trial($sformatf("guard_restart second release %0d", second_release), second_release % 2,
+                    0, 20, 20 + second_release, -1, -1);
+      end
+      require_event(run_events.lost_after_forced, 1, "a dma read that lost round-robin after a forced win");
+      require_event(run_events.forced_twice, 1, "a trial with two forced wins");
+    endtask
+
   task main();
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
@@ -2456,6 +3335,11 @@
       "pitch_sweep":  run_pitch_sweep();
       "mixed":        run_mixed();
       "deadlock":     run_deadlock();
+      "guard_win":    run_guard_win();
+      "guard_no_place": run_guard_no_place();
+      "guard_parked": run_guard_parked();
+      "guard_walk":   run_guard_walk();
+      "guard_restart": run_guard_restart();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
