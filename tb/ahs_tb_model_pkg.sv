package ahs_tb_model_pkg;

  import ahs_tb_pkg::*;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  class ahs_tb_message;
    int id;
    logic [95:0] msg;
    int channel;
    bit accepted;
    longint accept_edge;
    bit dispatched;
    bit dispatch_exact;
    longint credit_edge;
    longint credit_earliest;
    bit offered;
    longint offer_edge;
    bit issued;
    int engine;
    int tag;
    longint issue_edge;
    bit completed;
    bit lost;
    bit fresh;
    int rivals[$];
  endclass

  class ahs_tb_line;
    int pending;
    int waiting[$];
    int at_engine;
    bit has_last;
    longint last_complete;
    int last_engine;
    bit run_open;
    int run_engine;
    bit run_home_seen;
    int run_first;

    function new();
      pending = 0;
      at_engine = -1;
      has_last = 0;
      last_complete = 0;
      last_engine = -1;
      run_open = 0;
      run_engine = -1;
      run_home_seen = 0;
      run_first = -1;
    endfunction
  endclass

  class ahs_tb_image;
    logic [31:0] seed;
    logic [7:0] mask;
    longint start_edge;
    longint end_edge;
  endclass

  class ahs_tb_model;

    ahs_tb_message messages[$];
    ahs_tb_line lines[logic [39:0]];
    ahs_tb_image images[$];
    int in_service[ENGINES][QUEUE];
    int undispatched[CHANNELS][$];
    bit credits_matched[CHANNELS];
    longint last_earliest[CHANNELS];

    int unsigned conflicts[ENGINES];
    int unsigned migrations[ENGINES];
    int unsigned cpl_errors[ENGINES];
    int unsigned conflict_extra[ENGINES];
    int unsigned migrate_extra[ENGINES];
    logic [7:0] error_bits;
    int inexact_issues;

    int accepted_count;
    int live_unissued;
    int live_unfinished;
    int issued_count;
    int completed_count;
    int lost_count;
    int bad_completions;
    int runs_checked;
    int fresh_checked;
    int held_checked;
    int order_checked;
    int failures;

    function new();
      ahs_tb_image first;
      first = new();
      first.seed = '0;
      first.mask = 8'hFF;
      first.start_edge = 0;
      first.end_edge = NEVER;
      images.push_back(first);
      for (int e = 0; e < ENGINES; e++) begin
        for (int t = 0; t < QUEUE; t++) begin
          in_service[e][t] = -1;
        end
      end
      clear_counters();
      for (int c = 0; c < CHANNELS; c++) begin
        credits_matched[c] = 0;
        last_earliest[c] = 0;
      end
      accepted_count = 0;
      live_unissued = 0;
      live_unfinished = 0;
      issued_count = 0;
      completed_count = 0;
      lost_count = 0;
      bad_completions = 0;
      runs_checked = 0;
      fresh_checked = 0;
      held_checked = 0;
      order_checked = 0;
      failures = 0;
    endfunction

    function void clear_counters();
      for (int e = 0; e < ENGINES; e++) begin
        conflicts[e] = 0;
        migrations[e] = 0;
        cpl_errors[e] = 0;
      end
      error_bits = '0;
      clear_extra();
    endfunction

    // messages sent across an image change may count under either image
    function void clear_extra();
      for (int e = 0; e < ENGINES; e++) begin
        conflict_extra[e] = 0;
        migrate_extra[e] = 0;
      end
      inexact_issues = 0;
    endfunction

    function void fail(string text);
      failures++;
      $error("%s", text);
    endfunction

    // messages

    function int create(logic [95:0] body);
      ahs_tb_message m;
      m = new();
      m.id = messages.size();
      m.msg = body;
      m.msg[95:64] = payload_of(m.id);
      m.channel = -1;
      m.accepted = 0;
      m.dispatched = 0;
      m.dispatch_exact = 0;
      m.credit_edge = 0;
      m.offered = 0;
      m.issued = 0;
      m.engine = -1;
      m.tag = -1;
      m.completed = 0;
      m.lost = 0;
      m.fresh = 0;
      messages.push_back(m);
      return m.id;
    endfunction

    function logic [95:0] body(int id);
      return messages[id].msg;
    endfunction

    function ahs_tb_line line_state(logic [39:0] line);
      if (!lines.exists(line)) begin
        ahs_tb_line state;
        state = new();
        lines[line] = state;
      end
      return lines[line];
    endfunction

    function void accept(int id, int channel, longint edge_number);
      ahs_tb_message m;
      ahs_tb_line state;
      m = messages[id];
      state = line_state(line_of(m.msg));
      m.accepted = 1;
      m.channel = channel;
      m.accept_edge = edge_number;
      m.credit_earliest = edge_number + 1;
      m.fresh = (state.pending == 0) && (!state.has_last || edge_number >= state.last_complete + RELEASE_AFTER_CPL);
      foreach (state.waiting[k]) begin
        if (messages[state.waiting[k]].channel != channel) begin
          messages[state.waiting[k]].rivals.push_back(id);
        end
      end
      state.pending++;
      state.waiting.push_back(id);
      undispatched[channel].push_back(id);
      accepted_count++;
      live_unissued++;
      live_unfinished++;
    endfunction

    // After a core reset the initial credits and the pulses of messages dispatched
    // meanwhile run together, so a counted pulse can trail its dispatch by the
    // credits still owed. Pulses show dispatches again after an edge without one,
    // or once every message accepted before the edge has had its pulse.
    function void match_credits(int channel, bit pulse, longint edge_number);
      if (pulse && undispatched[channel].size() > 0 && messages[undispatched[channel][0]].accept_edge < edge_number) begin
        return;
      end
      credits_matched[channel] = 1;
    endfunction

    // until then a counted pulse is only the latest that a dispatch can show, and
    // the earliest follows from acceptance and the channel's order
    function bit credit(int channel, longint edge_number);
      ahs_tb_message m;
      if (undispatched[channel].size() == 0) begin
        return 0;
      end
      m = messages[undispatched[channel].pop_front()];
      m.dispatched = 1;
      m.credit_edge = edge_number;
      m.dispatch_exact = credits_matched[channel];
      if (m.dispatch_exact) begin
        m.credit_earliest = edge_number;
      end else if (m.credit_earliest <= last_earliest[channel]) begin
        m.credit_earliest = last_earliest[channel] + 1;
      end
      last_earliest[channel] = m.credit_earliest;
      if (edge_number <= m.accept_edge) begin
        fail($sformatf("channel %0d: credit pulse at edge %0d for id %0d, accepted at edge %0d", channel, edge_number, m.id, m.accept_edge));
      end
      return 1;
    endfunction

    // images

    function void image_written(logic [31:0] seed, logic [7:0] mask, longint edge_number);
      ahs_tb_image image;
      image = new();
      image.seed = seed;
      image.mask = mask;
      image.start_edge = edge_number - 2;
      image.end_edge = NEVER;
      images.push_back(image);
    endfunction

    // every image but the latest is out of use by this edge
    function void image_applied(longint edge_number);
      for (int k = 0; k < images.size() - 1; k++) begin
        if (images[k].end_edge > edge_number) begin
          images[k].end_edge = edge_number;
        end
      end
    endfunction

    // an image can apply to a message if it was in use at some edge of its dispatch window
    function bit in_window(ahs_tb_image image, ahs_tb_message m, longint latest_edge);
      longint first;
      longint last;
      first = m.accept_edge;
      last = latest_edge;
      if (m.dispatched) begin
        last = m.credit_edge;
        if (m.dispatch_exact) begin
          first = m.credit_edge - 1;
        end
      end
      return image.start_edge <= last && image.end_edge >= first;
    endfunction

    function void candidates(ahs_tb_message m, longint latest_edge, output logic [7:0] homes, output logic [7:0] banks, output logic [7:0] enabled);
      homes = '0;
      banks = '0;
      enabled = '0;
      foreach (images[k]) begin
        if (in_window(images[k], m, latest_edge)) begin
          homes[home_of(m.msg, images[k].seed, images[k].mask)] = 1'b1;
          banks[bank_of(line_of(m.msg), images[k].seed)] = 1'b1;
          enabled |= images[k].mask;
        end
      end
    endfunction

    function automatic int only(logic [7:0] set);
      if ($countones(set) != 1) begin
        return -1;
      end
      for (int k = 0; k < ENGINES; k++) begin
        if (set[k]) begin
          return k;
        end
      end
      return -1;
    endfunction

    // engine side

    function void offer(int engine, logic [95:0] msg, longint edge_number);
      int id;
      id = id_of(msg);
      if (id < 0 || id >= messages.size()) begin
        fail($sformatf("engine %0d offered message %h, which was never sent", engine, msg));
        return;
      end
      if (!messages[id].offered) begin
        messages[id].offered = 1;
        messages[id].offer_edge = edge_number;
      end
    endfunction

    function void close_run(ahs_tb_line state, logic [39:0] line);
      if (state.run_open) begin
        runs_checked++;
        if (!state.run_home_seen) begin
          fail($sformatf("line %h: messages from id %0d on were issued at engine %0d, but none of them has that engine as home, so no lookup could have allocated the line there",
                         line, state.run_first, state.run_engine));
        end
      end
      state.run_open = 0;
    endfunction

    function void issue(int engine, logic [95:0] msg, logic [6:0] tag, longint edge_number);
      int id;
      ahs_tb_message m;
      ahs_tb_line state;
      logic [39:0] line;
      logic [7:0] homes;
      logic [7:0] banks;
      logic [7:0] enabled;
      logic [7:0] allowed;
      int home;
      int bank;

      id = id_of(msg);
      if (id < 0 || id >= messages.size()) begin
        fail($sformatf("engine %0d issued message %h (tag %0d), which was never sent", engine, msg, tag));
        return;
      end
      m = messages[id];
      if (!m.accepted) begin
        fail($sformatf("engine %0d issued message id %0d, which was never accepted", engine, id));
        return;
      end
      if (m.lost) begin
        fail($sformatf("engine %0d issued message id %0d, which was accepted before a core reset", engine, id));
        return;
      end
      if (m.issued) begin
        fail($sformatf("engine %0d issued message id %0d a second time (first at engine %0d, edge %0d)", engine, id, m.engine, m.issue_edge));
        return;
      end
      if (msg !== m.msg) begin
        fail($sformatf("engine %0d issued message id %0d as %h, sent as %h", engine, id, msg, m.msg));
      end
      if (in_service[engine][tag] != -1) begin
        fail($sformatf("engine %0d issued tag %0d while that tag was in service with id %0d", engine, tag, in_service[engine][tag]));
      end

      line = line_of(m.msg);
      state = line_state(line);
      candidates(m, edge_number, homes, banks, enabled);
      home = only(homes);
      bank = only(banks);

      // one message of a line at the engines
      if (state.at_engine != -1) begin
        fail($sformatf("line %h: id %0d issued at engine %0d while id %0d of the same line is still at engine %0d",
                       line, id, engine, state.at_engine, messages[state.at_engine].engine));
      end

      if (!enabled[engine]) begin
        fail($sformatf("id %0d issued at engine %0d, which is disabled", id, engine));
      end

      // the entry is still held by the previous message
      if (state.has_last && edge_number <= state.last_complete + LOOKUP_TO_ISSUE + 1) begin
        held_checked++;
        if (engine != state.last_engine) begin
          fail($sformatf("line %h: id %0d issued at engine %0d at edge %0d, but the line was held by engine %0d until edge %0d",
                         line, id, engine, edge_number, state.last_engine, state.last_complete));
        end
      end

      // a line with nothing in flight is allocated at the home of its first lookup
      if (m.fresh) begin
        fresh_checked++;
        allowed = homes;
        foreach (m.rivals[k]) begin
          logic [7:0] rival_homes;
          logic [7:0] rival_banks;
          logic [7:0] rival_enabled;
          candidates(messages[m.rivals[k]], edge_number, rival_homes, rival_banks, rival_enabled);
          allowed |= rival_homes;
        end
        if (!allowed[engine]) begin
          fail($sformatf("line %h: id %0d found the line idle and should allocate it at engine set %b, but was issued at engine %0d",
                         line, id, allowed, engine));
        end
      end

      // one line and one home: dispatch order, channel 0 first within a cycle
      foreach (state.waiting[k]) begin
        ahs_tb_message earlier;
        logic [7:0] earlier_homes;
        logic [7:0] earlier_banks;
        logic [7:0] earlier_enabled;
        bit first;
        earlier = messages[state.waiting[k]];
        first = 0;
        if (earlier.id != id && home >= 0) begin
          if (earlier.channel == m.channel) begin
            first = earlier.accept_edge < m.accept_edge;
          end else if (earlier.dispatched) begin
            first = earlier.credit_edge < m.credit_earliest || (earlier.credit_edge == m.credit_earliest && earlier.channel == 0);
          end
        end
        if (first) begin
          candidates(earlier, edge_number, earlier_homes, earlier_banks, earlier_enabled);
          if (only(earlier_homes) == home) begin
            fail($sformatf("line %h: id %0d (channel %0d, home %0d, accepted at edge %0d) issued before id %0d (channel %0d, accepted at edge %0d) of the same home, which was dispatched first",
                           line, id, m.channel, home, m.accept_edge, earlier.id, earlier.channel, earlier.accept_edge));
          end
        end
      end
      order_checked++;

      // consecutive issues at one engine must include the allocating home
      if (state.run_open && state.run_engine != engine) begin
        close_run(state, line);
      end
      if (!state.run_open) begin
        state.run_open = 1;
        state.run_engine = engine;
        state.run_home_seen = 0;
        state.run_first = id;
      end
      if (homes[engine]) begin
        state.run_home_seen = 1;
      end

      // counters count a conflict and a migration for every message away from its home
      if (home >= 0 && bank >= 0) begin
        if (engine != home) begin
          conflicts[bank]++;
          migrations[home]++;
        end
      end else begin
        logic [7:0] conflict_banks;
        logic [7:0] migrate_homes;
        conflict_banks = '0;
        migrate_homes = '0;
        foreach (images[k]) begin
          if (in_window(images[k], m, edge_number)) begin
            logic [2:0] image_home;
            image_home = home_of(m.msg, images[k].seed, images[k].mask);
            if (engine != int'(image_home)) begin
              conflict_banks[bank_of(line, images[k].seed)] = 1'b1;
              migrate_homes[image_home] = 1'b1;
            end
          end
        end
        for (int e = 0; e < ENGINES; e++) begin
          conflict_extra[e] += conflict_banks[e];
          migrate_extra[e] += migrate_homes[e];
        end
        inexact_issues++;
      end

      m.issued = 1;
      m.engine = engine;
      m.tag = tag;
      m.issue_edge = edge_number;
      state.at_engine = id;
      foreach (state.waiting[k]) begin
        if (state.waiting[k] == id) begin
          state.waiting.delete(k);
          break;
        end
      end
      in_service[engine][tag] = id;
      issued_count++;
      live_unissued--;
    endfunction

    // an engine cannot complete a message in the cycle it takes it, so a
    // completion at the edge of its tag's handover is stale and is dropped
    function bit complete(int engine, logic [6:0] tag, longint edge_number);
      int id;
      ahs_tb_message m;
      ahs_tb_line state;
      id = in_service[engine][tag];
      if (id != -1 && messages[id].issue_edge >= edge_number) begin
        id = -1;
      end
      if (id == -1) begin
        cpl_errors[engine]++;
        error_bits[engine] = 1'b1;
        bad_completions++;
        return 0;
      end
      m = messages[id];
      state = line_state(line_of(m.msg));
      m.completed = 1;
      state.at_engine = -1;
      state.pending--;
      state.has_last = 1;
      state.last_complete = edge_number;
      state.last_engine = engine;
      in_service[engine][tag] = -1;
      completed_count++;
      live_unfinished--;
      return 1;
    endfunction

    // engines and the mesh stop share the core reset, so everything in flight is gone
    function void core_reset(longint edge_number);
      foreach (messages[k]) begin
        if (messages[k].accepted && !messages[k].completed && !messages[k].lost) begin
          messages[k].lost = 1;
          lost_count++;
        end
      end
      lines.delete();
      for (int c = 0; c < CHANNELS; c++) begin
        undispatched[c].delete();
        credits_matched[c] = 0;
        last_earliest[c] = 0;
      end
      live_unissued = 0;
      live_unfinished = 0;
      for (int e = 0; e < ENGINES; e++) begin
        for (int t = 0; t < QUEUE; t++) begin
          in_service[e][t] = -1;
        end
      end
      clear_counters();
      image_applied(edge_number);
    endfunction

    function int unissued();
      return live_unissued;
    endfunction

    function int unfinished();
      return live_unfinished;
    endfunction

    function void final_checks();
      int missing;
      missing = 0;
      foreach (messages[k]) begin
        if (messages[k].accepted && !messages[k].lost && !messages[k].issued) begin
          missing++;
          if (missing <= 4) begin
            fail($sformatf("id %0d (line %h, channel %0d, accepted at edge %0d) was never issued",
                           k, line_of(messages[k].msg), messages[k].channel, messages[k].accept_edge));
          end
        end
      end
      foreach (lines[line]) begin
        close_run(lines[line], line);
      end
    endfunction

  endclass

endpackage
