// ============================================================================
// hts_scoreboard_pkg.sv
// Result and back-invalidation checking against the model
// ============================================================================

`timescale 1ns/1ps

package hts_scoreboard_pkg;

  import hts_model_pkg::*;

  localparam int MAX_BATCH = 64;

  typedef struct {
    int         id;
    int         port;
    logic [7:0] tag;
    line_t      line;
    logic [2:0] opcode;
    logic [2:0] agent;
    bit         accepted;
    bit         done;
    longint     accept_edge;
    longint     result_edge;
    bit         hit;
    logic [7:0] presence;
    bit         parity_expected;
    logic [7:0] parity_after;
  } request_t;

  typedef struct {
    line_t      line;
    logic [7:0] targets;
    longint     seen_edge;
    int         channel;
    int         order;
  } message_t;

  class hts_line_record;
    logic [7:0] candidates[$];
    int         request_ids[$];
    message_t   evictions[$];
    int         queued;
    int         outstanding;
    longint     last_change_edge;
    longint     last_valid_edge;
    bit         listed;

    function new();
      candidates.push_back(8'h00);
      queued           = 0;
      outstanding      = 0;
      last_change_edge = -1000000;
      last_valid_edge  = -1000000;
      listed           = 1'b0;
    endfunction
  endclass

  class hts_scoreboard;

    hts_directory_model directory;
    request_t           requests[int];
    int                 tag_owner[int];
    hts_line_record     lines[line_t];
    line_t              set_lines[int][$];
    int                 next_id;
    longint             now_edge;

    // Victim rule window, and the last edge at which a core reset let
    // results of cancelled lookups through
    int                 victim_window;
    longint             cancel_edge;

    // Observations
    message_t           eviction_log[$];
    message_t           parity_log[$];
    line_t              parity_expected[$];
    int                 errors;
    int                 accepted;
    int                 results;
    int                 evictions;
    int                 ambiguous_lines;
    int                 unordered_batches;

    // Bound on the cycles from acceptance to result, 0 when off
    int                 latency_limit;
    int                 worst_latency;

    // Bank activity rebuilt from results
    bit                 track_accesses;
    int                 read_offset;
    int                 write_offset;
    int                 bank_access[LANES][longint];

    // Search state
    protected int         search_ids[MAX_BATCH];
    protected bit         search_is_request[MAX_BATCH];
    protected message_t   search_messages[MAX_BATCH];
    protected bit [MAX_BATCH-1:0] search_before[MAX_BATCH];
    protected logic [7:0] search_finals[$];
    protected int         search_nodes;

    function new();
      directory         = new();
      next_id           = 0;
      now_edge          = 0;
      victim_window     = 64;
      cancel_edge       = -1000000;
      errors            = 0;
      accepted          = 0;
      results           = 0;
      evictions         = 0;
      ambiguous_lines   = 0;
      unordered_batches = 0;
      latency_limit     = 0;
      worst_latency     = 0;
      track_accesses    = 1'b0;
      read_offset       = 4;
      write_offset      = 1;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30) $display("ERROR @%0d: %s", now_edge, message);
      if (errors == 30) $display("ERROR: further errors not shown");
    endfunction

    function hts_line_record record(line_t line);
      if (!lines.exists(line)) lines[line] = new();
      if (!lines[line].listed) begin
        line_t members[$];
        int    key;
        key = set_key(line);
        if (set_lines.exists(key)) members = set_lines[key];
        members.push_back(line);
        set_lines[key]     = members;
        lines[line].listed = 1'b1;
      end
      return lines[line];
    endfunction

    // ========================================================================
    // Requests
    // ========================================================================

    function int create(int port, logic [39:0] address, logic [2:0] opcode, logic [2:0] agent);
      request_t       request;
      hts_line_record line_record;
      request.id              = next_id++;
      request.port            = port;
      request.tag             = '0;
      request.line            = line_of(address);
      request.opcode          = opcode;
      request.agent           = agent;
      request.accepted        = 1'b0;
      request.done            = 1'b0;
      request.accept_edge     = -1;
      request.result_edge     = -1;
      request.hit             = 1'b0;
      request.presence        = '0;
      request.parity_expected = 1'b0;
      request.parity_after    = '0;
      requests[request.id]    = request;
      line_record = record(request.line);
      line_record.queued++;
      return request.id;
    endfunction

    function bit tag_in_use(int port, logic [7:0] tag);
      return tag_owner.exists(port * 256 + int'(tag));
    endfunction

    function int owner_of(int port, logic [7:0] tag);
      if (!tag_in_use(port, tag)) return -1;
      return tag_owner[port * 256 + int'(tag)];
    endfunction

    function bit line_busy(line_t line);
      if (!lines.exists(line)) return 1'b0;
      return lines[line].queued != 0 || lines[line].outstanding != 0;
    endfunction

    function int outstanding_count();
      return tag_owner.num();
    endfunction

    function void show_outstanding(int limit);
      int shown;
      shown = 0;
      foreach (tag_owner[key]) begin
        request_t request;
        if (shown == limit) break;
        request = requests[tag_owner[key]];
        $display("    port %0d tag %02h: opcode %0d agent %0d line %010h (lane %0d set %0d) accepted @%0d",
                 request.port, request.tag, request.opcode, request.agent, address_of(request.line),
                 lane_of(request.line), set_of(request.line), request.accept_edge);
        shown++;
      end
    endfunction

    function void accept(int id, logic [7:0] tag, longint at_edge);
      hts_line_record line_record;
      if (tag_in_use(requests[id].port, tag))
        fail($sformatf("port %0d: tag %02h reused while outstanding", requests[id].port, tag));
      requests[id].tag         = tag;
      requests[id].accepted    = 1'b1;
      requests[id].accept_edge = at_edge;
      tag_owner[requests[id].port * 256 + int'(tag)] = id;
      line_record = record(requests[id].line);
      line_record.queued--;
      line_record.outstanding++;
      line_record.request_ids.push_back(id);
      accepted++;
    endfunction

    function void result(int port, logic [7:0] tag, bit hit, logic [7:0] presence, longint at_edge);
      int             key;
      int             id;
      hts_line_record line_record;
      key = port * 256 + int'(tag);
      if (!tag_owner.exists(key)) begin
        if (at_edge <= cancel_edge) return;
        fail($sformatf("port %0d: result with tag %02h that no outstanding lookup holds", port, tag));
        return;
      end
      id = tag_owner[key];
      tag_owner.delete(key);
      requests[id].done        = 1'b1;
      requests[id].result_edge = at_edge;
      requests[id].hit         = hit;
      requests[id].presence    = presence;
      results++;
      if (!hit && presence != 8'h00)
        fail($sformatf("port %0d tag %02h: miss with presence %02h", port, tag, presence));
      if (at_edge - requests[id].accept_edge > worst_latency) worst_latency = int'(at_edge - requests[id].accept_edge);
      if (latency_limit > 0 && at_edge - requests[id].accept_edge > latency_limit)
        fail($sformatf("port %0d tag %02h: result of %010h %0d cycles after acceptance at %0d, limit %0d", port, tag,
                       address_of(requests[id].line), at_edge - requests[id].accept_edge, requests[id].accept_edge,
                       latency_limit));
      if (track_accesses) begin
        int lane;
        lane = lane_of(requests[id].line);
        bank_access[lane][at_edge - read_offset]++;
        if (opcode_writes(hit, presence, requests[id].opcode, requests[id].agent))
          bank_access[lane][at_edge - write_offset]++;
      end
      line_record = record(requests[id].line);
      line_record.outstanding--;
      if (line_record.outstanding == 0) resolve(requests[id].line);
    endfunction

    // ========================================================================
    // Back-invalidations
    // ========================================================================

    function void invalidate(int channel, logic [39:0] address, logic [7:0] targets, longint at_edge);
      message_t       message;
      line_t          line;
      hts_line_record line_record;
      line = line_of(address);
      message.line      = line;
      message.targets   = targets;
      message.seen_edge = at_edge;
      message.channel   = channel;
      message.order     = eviction_log.size() + parity_log.size();
      if (address[5:0] != 6'b0) fail($sformatf("channel %0d: address %010h has offset bits set", channel, address));
      if (slice_of(line) != channel)
        fail($sformatf("channel %0d: address %010h belongs to slice %0d", channel, address, slice_of(line)));
      if (targets == 8'h00) fail($sformatf("channel %0d: address %010h with no targets", channel, address));

      // Parity recovery messages, stored address first, then tag bits 0 to 22
      foreach (parity_expected[index]) begin
        if (parity_expected[index] == line && targets == 8'hFF) begin
          if (index != 0)
            fail($sformatf("channel %0d: parity recovery message %010h came before %010h", channel, address,
                           address_of(parity_expected[0])));
          parity_expected.delete(index);
          parity_log.push_back(message);
          return;
        end
      end

      if (at_edge <= cancel_edge) return;
      evictions++;
      eviction_log.push_back(message);
      check_victim(message);
      line_record = record(line);
      line_record.evictions.push_back(message);
      if (line_record.outstanding == 0) resolve(line);
    endfunction

    // Loose victim rule for concurrent traffic: lines that stayed unchanged
    // over the window bound the victim's sharer count, and enough lines were
    // valid to fill the set. Each count has a loop of its own: with two
    // accumulators in one loop, the simulator in use (5.046) lost one of them.
    function void check_victim(message_t message);
      line_t members[$];
      line_t fewest_line;
      int    fewest;
      int    possibly_valid;
      forget_idle_lines(set_key(message.line), message.seen_edge);
      members        = set_lines[set_key(message.line)];
      possibly_valid = count_possibly_valid(members, message.seen_edge);
      fewest         = fewest_stable_sharers(members, message, fewest_line);
      if (popcount(message.targets) > fewest)
        fail($sformatf("victim %010h has %0d sharers, line %010h has only %0d", address_of(message.line),
                       popcount(message.targets), address_of(fewest_line), fewest));
      if (possibly_valid < WAYS + 1)
        fail($sformatf("victim %010h evicted from lane %0d set %0d with only %0d lines valid or allocating",
                       address_of(message.line), lane_of(message.line), set_of(message.line), possibly_valid));
    endfunction

    protected function bit allocating(hts_line_record line_record);
      for (int index = 0; index < line_record.request_ids.size(); index++) begin
        if (opcode_can_allocate(requests[line_record.request_ids[index]].opcode)) return 1'b1;
      end
      return 1'b0;
    endfunction

    protected function bit possibly_valid_at(line_t line, longint seen_edge);
      return directory.state(line) != 8'h00 || allocating(lines[line])
             || lines[line].last_valid_edge >= seen_edge - victim_window;
    endfunction

    protected function int count_possibly_valid(ref line_t members[$], input longint seen_edge);
      int count;
      count = 0;
      for (int index = 0; index < members.size(); index++) begin
        if (possibly_valid_at(members[index], seen_edge)) count = count + 1;
      end
      return count;
    endfunction

    protected function int fewest_stable_sharers(ref line_t members[$], input message_t message, output line_t fewest_line);
      int fewest;
      fewest      = AGENTS + 1;
      fewest_line = message.line;
      for (int index = 0; index < members.size(); index++) begin
        line_t          line;
        hts_line_record line_record;
        line        = members[index];
        line_record = lines[line];
        if (line != message.line && line_record.outstanding == 0 && line_record.request_ids.size() == 0
            && line_record.candidates.size() == 1 && directory.state(line) != 8'h00
            && line_record.last_change_edge < message.seen_edge - victim_window
            && popcount(directory.state(line)) < fewest) begin
          fewest_line = line;
          fewest      = popcount(directory.state(line));
        end
      end
      return fewest;
    endfunction

    // Drops lines with nothing left to tell from the set's list
    protected function void forget_idle_lines(int key, longint seen_edge);
      line_t kept[$];
      line_t members[$];
      members = set_lines[key];
      for (int index = 0; index < members.size(); index++) begin
        hts_line_record line_record;
        line_record = lines[members[index]];
        if (!possibly_valid_at(members[index], seen_edge) && line_record.queued == 0 && line_record.outstanding == 0
            && line_record.request_ids.size() == 0 && line_record.evictions.size() == 0
            && line_record.candidates.size() == 1)
          line_record.listed = 1'b0;
        else
          kept.push_back(members[index]);
      end
      set_lines[key] = kept;
    endfunction

    // ========================================================================
    // Ordering of one line's events
    // ========================================================================

    protected function bit precedes(int first, int second);
      if (search_is_request[first] && search_is_request[second]) begin
        request_t a;
        request_t b;
        a = requests[search_ids[first]];
        b = requests[search_ids[second]];
        if (a.port == b.port && a.accept_edge < b.accept_edge) return 1'b1;
        if (a.port == b.port && a.accept_edge == b.accept_edge && a.id < b.id) return 1'b1;
        return a.result_edge < b.accept_edge;
      end
      if (search_is_request[first]) return requests[search_ids[first]].result_edge < search_messages[second].seen_edge;
      if (search_is_request[second]) return search_messages[first].seen_edge < requests[search_ids[second]].accept_edge;
      return search_messages[first].order < search_messages[second].order;
    endfunction

    protected function bit request_matches(request_t request, logic [7:0] state, output logic [7:0] after);
      outcome_t outcome;
      if (request.parity_expected) begin
        after = request.parity_after;
        return request.hit && request.presence == 8'hFF;
      end
      outcome = apply_opcode(state, request.opcode, request.agent);
      after   = outcome.after;
      return outcome.hit == request.hit && outcome.presence == request.presence;
    endfunction

    protected function void search(int depth, int count, logic [7:0] state, bit [MAX_BATCH-1:0] used);
      search_nodes++;
      if (search_nodes > 200000) return;
      if (depth == count) begin
        if (!(state inside {search_finals})) search_finals.push_back(state);
        return;
      end
      for (int event_index = 0; event_index < count; event_index++) begin
        logic [7:0] after;
        if (used[event_index]) continue;
        if ((search_before[event_index] & ~used) != '0) continue;
        if (search_is_request[event_index]) begin
          if (!request_matches(requests[search_ids[event_index]], state, after)) continue;
        end
        else begin
          if (state == 8'h00 || state != search_messages[event_index].targets) continue;
          after = 8'h00;
        end
        search(depth + 1, count, after, used | (64'(1) << event_index));
      end
    endfunction

    function void resolve(line_t line);
      hts_line_record line_record;
      int             count;
      logic [7:0]     starts[$];
      line_record = lines[line];
      count = line_record.request_ids.size() + line_record.evictions.size();
      if (count == 0) return;
      if (count > MAX_BATCH) begin
        fail($sformatf("line %010h: %0d events in one batch", address_of(line), count));
        line_record.request_ids.delete();
        line_record.evictions.delete();
        return;
      end

      for (int index = 0; index < line_record.request_ids.size(); index++) begin
        search_ids[index]        = line_record.request_ids[index];
        search_is_request[index] = 1'b1;
      end
      for (int index = 0; index < line_record.evictions.size(); index++) begin
        search_is_request[line_record.request_ids.size() + index] = 1'b0;
        search_messages[line_record.request_ids.size() + index]   = line_record.evictions[index];
      end
      for (int second = 0; second < count; second++) begin
        search_before[second] = '0;
        for (int first = 0; first < count; first++) begin
          if (first != second && precedes(first, second)) search_before[second][first] = 1'b1;
        end
      end

      // Batches whose order the search had to find
      for (int second = 0; second < count; second++) begin
        bit unordered;
        unordered = 1'b0;
        for (int first = 0; first < second; first++) begin
          if (!search_before[second][first] && !search_before[first][second]) unordered = 1'b1;
        end
        if (unordered) begin
          unordered_batches++;
          break;
        end
      end

      starts = line_record.candidates;
      search_finals.delete();
      search_nodes = 0;
      foreach (starts[index]) search(0, count, starts[index], '0);

      if (search_finals.size() == 0) begin
        fail($sformatf("line %010h (lane %0d set %0d): no order of its events explains what was seen, starting from %p",
                       address_of(line), lane_of(line), set_of(line), starts));
        for (int index = 0; index < count; index++) begin
          if (search_is_request[index]) begin
            request_t request;
            request = requests[search_ids[index]];
            $display("    port %0d tag %02h opcode %0d agent %0d accepted @%0d result @%0d: hit %0d presence %02h%s",
                     request.port, request.tag, request.opcode, request.agent, request.accept_edge,
                     request.result_edge, request.hit, request.presence,
                     request.parity_expected ? " (parity expected)" : "");
          end
          else begin
            $display("    back-invalidation on channel %0d @%0d: targets %02h", search_messages[index].channel,
                     search_messages[index].seen_edge, search_messages[index].targets);
          end
        end
        // Continue from what the last result says
        search_finals.push_back(8'h00);
      end

      if (search_finals.size() > 1 && line_record.candidates.size() == 1) ambiguous_lines++;
      line_record.candidates = search_finals;
      line_record.request_ids.delete();
      line_record.evictions.delete();
      line_record.last_change_edge = now_edge;
      if (directory.state(line) != 8'h00) line_record.last_valid_edge = now_edge;
      directory.set_state(line, search_finals[0]);
      if (search_finals[0] != 8'h00) line_record.last_valid_edge = now_edge;
    endfunction

    // ========================================================================
    // Resets and queries
    // ========================================================================

    // Core reset: accepted lookups are cancelled and the arrays start invalid
    function void cancel_all(longint at_edge);
      tag_owner.delete();
      foreach (lines[line]) begin
        lines[line].candidates.delete();
        lines[line].candidates.push_back(8'h00);
        lines[line].request_ids.delete();
        lines[line].evictions.delete();
        lines[line].outstanding = 0;
      end
      directory.clear();
      parity_expected.delete();
      cancel_edge = at_edge;
    endfunction

    // Arrays cleared by MBIST
    function void clear_all();
      foreach (lines[line]) begin
        lines[line].candidates.delete();
        lines[line].candidates.push_back(8'h00);
      end
      directory.clear();
    endfunction

    function logic [7:0] state(line_t line);
      if (!lines.exists(line)) return 8'h00;
      return lines[line].candidates[0];
    endfunction

    function bit state_known(line_t line);
      if (!lines.exists(line)) return 1'b1;
      return lines[line].candidates.size() == 1 && lines[line].outstanding == 0;
    endfunction

    function void force_state(line_t line, logic [7:0] presence);
      hts_line_record line_record;
      line_record = record(line);
      line_record.candidates.delete();
      line_record.candidates.push_back(presence);
      directory.set_state(line, presence);
      line_record.last_change_edge = now_edge;
      if (presence != 8'h00) line_record.last_valid_edge = now_edge;
    endfunction

    function void tracked_lines(ref line_t found[$]);
      found.delete();
      foreach (lines[line]) found.push_back(line);
    endfunction

  endclass

  // ==========================================================================
  // Home nodes and agents
  // ==========================================================================

  typedef struct {
    line_t      line;
    logic [2:0] agent;
    longint     due_edge;
  } grant_t;

  // Which agents hold each line, as the home nodes hand lines out. A READ's
  // requester holds the line once its grant goes out, some cycles after the
  // result. READ_UNIQUE and INVALIDATE snoop the agents of the result, EVICT
  // comes from an agent that has given the line up, and a completed
  // back-invalidation removes its targets.
  class hts_home_model;

    logic [7:0] holders[line_t];
    int         granting[line_t];
    grant_t     grants[$];
    int         grant_delay_min;
    int         grant_delay_max;
    int         granted;
    longint     granted_at[line_t];
    longint     snooped_at[line_t];

    function new();
      grant_delay_min = 4;
      grant_delay_max = 4;
      granted         = 0;
    endfunction

    function logic [7:0] held(line_t line);
      return holders.exists(line) ? holders[line] : 8'h00;
    endfunction

    // A transaction on the line is past its lookup and not yet granted
    function bit busy(line_t line);
      return granting.exists(line) && granting[line] > 0;
    endfunction

    protected function void drop(line_t line, logic [7:0] agents);
      if (!holders.exists(line)) return;
      holders[line] &= ~agents;
      if (holders[line] == 8'h00) holders.delete(line);
    endfunction

    function void accepted(request_t request);
      if (request.opcode == OP_EVICT) drop(request.line, 8'(1) << request.agent);
    endfunction

    // Returns 1 when a grant is now due for the line
    function bit result(request_t request, longint at_edge);
      grant_t grant;
      case (request.opcode)
        OP_INVALIDATE:  drop(request.line, request.presence);
        OP_READ_UNIQUE: drop(request.line, request.presence & ~(8'(1) << request.agent));
        default: ;
      endcase
      if (!opcode_can_allocate(request.opcode)) return 1'b0;
      grant.line     = request.line;
      grant.agent    = request.agent;
      grant.due_edge = at_edge + $urandom_range(grant_delay_max, grant_delay_min);
      grants.push_back(grant);
      granting[request.line] = busy(request.line) ? granting[request.line] + 1 : 1;
      return 1'b1;
    endfunction

    // Grants up to the edge, and the lines they end a transaction on
    function void grant_due(longint at_edge, ref line_t lines[$]);
      lines.delete();
      for (int index = 0; index < grants.size(); index++) begin
        grant_t grant;
        grant = grants[index];
        if (grant.due_edge > at_edge) continue;
        holders[grant.line]    = held(grant.line) | (8'(1) << grant.agent);
        granted_at[grant.line] = grant.due_edge;
        granting[grant.line]--;
        if (granting[grant.line] == 0) granting.delete(grant.line);
        lines.push_back(grant.line);
        granted++;
        grants.delete(index);
        index--;
      end
    endfunction

    function void snooped(line_t line, logic [7:0] targets, longint at_edge);
      drop(line, targets);
      snooped_at[line] = at_edge;
    endfunction

    function longint grant_edge(line_t line);
      return granted_at.exists(line) ? granted_at[line] : -1;
    endfunction

    function longint snoop_edge(line_t line);
      return snooped_at.exists(line) ? snooped_at[line] : -1;
    endfunction

    function void held_lines(ref line_t lines[$]);
      lines.delete();
      foreach (holders[line]) lines.push_back(line);
    endfunction

  endclass

endpackage
