`timescale 1ns/1ps

package cbr_board_pkg;

  import cbr_ref_pkg::*;

  typedef struct packed {
    bit [45:0] line;
    bit        invalidate;
    bit [7:0]  trk;
    bit [3:0]  agent;
    bit [5:0]  tag;
    longint    due;
    longint    launched;
  } snoop_t;

  typedef struct packed {
    bit [45:0]  line;
    bit [3:0]   agent;
    bit [5:0]   op;
    bit [7:0]   txn;
    bit         header;
    bit         with_data;
    bit [7:0]   trk;
    int         halves;
    bit [511:0] data;
    longint     sent;
  } read_t;

  typedef struct packed {
    bit [45:0]  line;
    bit [3:0]   agent;
    bit [511:0] data;
    bit         go;
    bit [5:0]   slot;
    int         halves_sent;
    longint     sent;
  } writeback_t;

  typedef struct packed {
    bit [3:0]  agent;
    bit [45:0] line;
    int        intent;
  } intent_t;

  typedef struct packed {
    bit [3:0]  agent;
    bit [45:0] line;
    bit [7:0]  trk;
    longint    due;
  } ack_t;

  typedef struct packed {
    bit [5:0]   tag;
    bit [255:0] data;
    longint     not_before;
    int         txn;
  } data_t;

  typedef struct packed {
    bit [3:0]  agent;
    bit [45:0] line;
    bit [7:0]  trk;
    bit [5:0]  op;
  } stray_t;

  typedef struct packed {
    bit [3:0]  agent;
    bit [45:0] line;
    bit [5:0]  request_op;
    bit [5:0]  op;
    bit [7:0]  trk;
    longint    at;
  } grant_t;

  localparam int INTENT_SHARE     = 1;
  localparam int INTENT_OWN       = 2;
  localparam int INTENT_WRITEBACK = 3;

  // board B
  class cbr_board;
    cbr_ref     model;
    cbr_random  random;
    longint     now;

    int         credit[4];
    int         given[4];
    bit [3:0]   given_last;
    int         owed[4];
    int         grant[4];
    bit [3:0]   hold;
    bit         link_up;
    longint     request_credit_at;
    longint     first_request_at;
    int         follow_victims;

    snoop_t     snoops[$];
    read_t      reads[int];
    writeback_t writebacks[int];
    int         pending[bit [49:0]];
    bit         txn_busy[256];
    int         next_txn;
    intent_t    intents[$];
    ack_t       acks[$];
    data_t      dat_queue[$];
    stray_t     strays[$];
    int         lost[bit [49:0]];
    bit         withhold_lost;
    data_t      withheld[$];
    int         priority_turn;

    bit         dead[AGENTS];
    int         delay_min[AGENTS];
    int         delay_max[AGENTS];
    int         ack_delay_min;
    int         ack_delay_max;
    int         wb_data_delay;
    longint     dat_hold_until;
    bit [15:0]  mask;
    bit         check_mask;

    int         keep_percent;
    bit [15:0]  give_up;
    int         traffic_percent;
    bit [45:0]  pool[$];
    bit [15:0]  active;
    int         store_percent;
    int         max_reads;

    longint     launches[$];
    bit [6:0]   launch_entries[$];
    bit         log_launches;
    snoop_t     seen[$];
    bit         keep_seen;
    grant_t     grants[$];
    bit         keep_grants;
    bit         grant_after_snoop;
    bit         grant_after_reply;

    bit         hold_writebacks;
    bit         queue_writebacks;
    bit [263:0] held[$];
    bit         writeback_on_snoop;
    longint     last_request_at;

    int         snoops_answered;
    longint     late_total;
    int         reads_done;
    int         writebacks_done;
    int         answers_wb;
    int         evictions;
    longint     progress_at;

    bit         out_valid;
    bit [263:0] out_flit;
    bit [3:0]   out_credit;

    function new(cbr_ref reference, bit [63:0] seed);
      model                = reference;
      random             = new(seed);
      grant              = '{0, 16, 16, 16};
      hold               = '0;
      for (int a = 0; a < AGENTS; a++) begin
        dead[a]      = 0;
        delay_min[a] = 20;
        delay_max[a] = 60;
      end
      ack_delay_min      = 4;
      ack_delay_max      = 20;
      wb_data_delay      = 0;
      dat_hold_until     = 0;
      mask               = 16'hFFFF;
      check_mask         = 1;
      keep_percent       = 70;
      traffic_percent    = 0;
      active             = 16'hFFFF;
      store_percent      = 40;
      max_reads          = 64;
      log_launches       = 0;
      keep_seen          = 0;
      keep_grants        = 0;
      grant_after_snoop  = 0;
      grant_after_reply  = 0;
      hold_writebacks    = 0;
      queue_writebacks   = 0;
      give_up            = '0;
      writeback_on_snoop = 0;
      follow_victims     = 0;
      withhold_lost      = 0;
      reset();
    endfunction

    function void reset();
      for (int vc = 0; vc < 4; vc++) begin
        credit[vc] = 0;
        given[vc]  = 0;
        owed[vc]   = 0;
      end
      given_last        = '0;
      link_up           = 0;
      request_credit_at = 0;
      first_request_at  = 0;
      snoops.delete();
      reads.delete();
      writebacks.delete();
      pending.delete();
      for (int t = 0; t < 256; t++)
        txn_busy[t] = 0;
      next_txn = 0;
      intents.delete();
      acks.delete();
      dat_queue.delete();
      strays.delete();
      lost.delete();
      withheld.delete();
      held.delete();
      last_request_at = 0;
      priority_turn  = 0;
      out_valid      = 0;
      out_flit       = '0;
      out_credit     = '0;
      dat_hold_until = 0;
      progress_at    = now;
    endfunction

    function bit quiet();
      return snoops.size() == 0 && reads.size() == 0 && writebacks.size() == 0 && intents.size() == 0 &&
             acks.size() == 0 && dat_queue.size() == 0 && strays.size() == 0 && held.size() == 0;
    endfunction

    // quiet but for snoops that wait at silent agents
    function bit quiet_past_silent();
      foreach (snoops[i])
        if (!dead[snoops[i].agent])
          return 0;
      return reads.size() == 0 && writebacks.size() == 0 && intents.size() == 0 && acks.size() == 0 &&
             dat_queue.size() == 0 && strays.size() == 0 && held.size() == 0;
    endfunction

    function string status();
      return $sformatf("board: %0d snoops, %0d reads, %0d writebacks (%0d held), %0d intents, %0d acks, %0d data (%0d withheld), credits %0d/%0d/%0d/%0d",
                       snoops.size(), reads.size(), writebacks.size(), held.size(), intents.size(), acks.size(),
                       dat_queue.size(), withheld.size(), credit[0], credit[1], credit[2], credit[3]);
    endfunction

    function void dump();
      $display("%s", status());
      foreach (snoops[i])
        $display("  snoop line %h agent %0d trk %0d %s due %0d", snoops[i].line, snoops[i].agent, snoops[i].trk,
                 snoops[i].invalidate ? "SnpInv" : "SnpShared", snoops[i].due);
      foreach (reads[tag])
        $display("  read tag %0d line %h agent %0d %s header %0d halves %0d", tag, reads[tag].line,
                 reads[tag].agent, op_name(VC_REQ, reads[tag].op), reads[tag].header, reads[tag].halves);
      foreach (writebacks[txn])
        $display("  writeback txn %0d line %h agent %0d go %0d sent %0d", txn, writebacks[txn].line,
                 writebacks[txn].agent, writebacks[txn].go, writebacks[txn].halves_sent);
    endfunction

    function bit [49:0] key(int agent, bit [45:0] line);
      return {4'(agent), line};
    endfunction

    function bit writeback_open(int agent, bit [45:0] line);
      if (!pending.exists(key(agent, line)))
        return 0;
      return pending[key(agent, line)] == 2;
    endfunction

    // directed stimulus
    function void request(int agent, bit [45:0] line, int intent);
      intent_t entry;
      entry.agent  = 4'(agent);
      entry.line   = line;
      entry.intent = intent;
      intents.push_back(entry);
    endfunction

    function void store(int agent, bit [45:0] line);
      if (model.cache_state(line, agent) >= CACHE_E)
        model.write_by_b(line, agent);
    endfunction

    function void drop(int agent, bit [45:0] line);
      if (model.cache_state(line, agent) == CACHE_S)
        model.set_cache(line, agent, CACHE_I, "silent drop");
    endfunction

    // owned clean line lost by a silent agent, answered later with data, the data sent at once when early is set
    // and the line's value in SnpRspSData when shared is set
    function void lose(int agent, bit [45:0] line, bit early = 0, bit shared = 0);
      if (model.cache_state(line, agent) >= CACHE_E) begin
        model.set_cache(line, agent, CACHE_I, "line lost by a silent agent");
        lost[key(agent, line)] = shared ? 3 : (early ? 2 : 1);
      end
    endfunction

    // late data of lost lines kept back by withhold_lost; the flits leave in their order once released
    function void release_withheld();
      foreach (withheld[i]) begin
        withheld[i].not_before = now;
        dat_queue.push_back(withheld[i]);
      end
      withheld.delete();
    endfunction

    function void stray(int agent, bit [45:0] line, bit [7:0] trk);
      stray_t entry;
      entry.agent = 4'(agent);
      entry.line  = line;
      entry.trk   = trk;
      entry.op    = OP_RSP_I;
      strays.push_back(entry);
    endfunction

    function void set_delay(int low, int high);
      for (int a = 0; a < AGENTS; a++) begin
        delay_min[a] = low;
        delay_max[a] = high;
      end
    endfunction

    function void sample(bit valid, bit [263:0] flit, bit [3:0] credit_in);
      for (int vc = 0; vc < 4; vc++)
        if (credit_in[vc]) begin
          credit[vc]++;
          if (vc == VC_REQ && request_credit_at == 0)
            request_credit_at = now;
          if (credit[vc] > b_rx_credits(vc))
            model.fail($sformatf("port B: slice returned %0d credits on VC %0d, more than its %0d", credit[vc], vc,
                                 b_rx_credits(vc)));
          if (!link_up) begin
            link_up    = 1;
            for (int v = 0; v < 4; v++)
              owed[v] = grant[v];
          end
        end
      if (valid) begin
        header_t h;
        h = flit_header(flit);
        if (given[h.vc] == 0)
          model.fail($sformatf("port B: slice sent %s without a credit", describe(flit)));
        else
          given[h.vc]--;
        owed[h.vc]++;
        receive(flit);
      end
      for (int vc = 0; vc < 4; vc++)
        if (given_last[vc])
          given[vc]++;
    endfunction

    function void receive(bit [263:0] flit);
      header_t h;
      h = flit_header(flit);
      progress_at = now;
      model.note($sformatf("B  <- %s", describe(flit)));
      if (h.vc != VC_DAT && !spare_bits_clear(flit))
        model.fail($sformatf("port B: spare payload bits set in %s", describe(flit)));
      case (h.vc)
        VC_SNP:
          if (h.op == OP_SNP_SHARED || h.op == OP_SNP_INV)
            receive_snoop(h);
          else
            model.fail($sformatf("port B: unexpected %s", describe(flit)));
        VC_RSP:
          if (h.op == OP_GRANT || h.op == OP_GRANT_DATA)
            receive_grant(h);
          else if (h.op == OP_WB_GO)
            receive_wb_go(h);
          else
            model.fail($sformatf("port B: unexpected %s", describe(flit)));
        VC_DAT:  receive_data(int'(h.op), flit[255:0]);
        default: model.fail($sformatf("port B: unexpected %s", describe(flit)));
      endcase
    endfunction

    function void receive_snoop(header_t h);
      snoop_t snoop;
      int     agent;
      agent = int'(h.agent);
      if (check_mask && !mask[agent])
        model.fail($sformatf("port B: %s for line %h to agent %0d, which the present-agent mask disables",
                             op_name(VC_SNP, h.op), h.addr, agent));
      foreach (snoops[i])
        if (snoops[i].trk == h.trk && int'(snoops[i].agent) == agent)
          model.fail($sformatf("port B: second snoop trk %0d to agent %0d (lines %h and %h) before its answer",
                               h.trk, agent, snoops[i].line, h.addr));
      if (h.trk[6:0] >= 112 && h.op == OP_SNP_INV) begin
        evictions++;
        if (follow_victims > 0) begin
          follow_victims--;
          request((agent + 5) % AGENTS, h.addr, INTENT_OWN);
        end
      end
      else if (h.trk[6:0] >= 112)
        model.fail($sformatf("port B: %s for line %h carries trk %0d", op_name(VC_SNP, h.op), h.addr, h.trk));
      if (h.op == OP_SNP_INV && h.trk[6:0] < 112 && !model.a_snooping(h.addr) &&
          model.cache_state(h.addr, agent) == CACHE_S && only_shared_reads(h.addr, agent))
        model.fail($sformatf("port B: SnpInv to agent %0d, which holds line %h shared, while only RdShared requests are open for it",
                             agent, h.addr));
      if (lost.exists(key(agent, h.addr)))
        if (lost[key(agent, h.addr)] == 2)
          queue_data(h.tag, random.line_value(), now, -1);
      if (writeback_on_snoop && h.trk[6:0] < 112 && model.cache_state(h.addr, agent) >= CACHE_E)
        request(agent, h.addr, INTENT_WRITEBACK);
      model.b_snooped(h.addr, agent, h.op == OP_SNP_INV, h.trk);
      snoop.line       = h.addr;
      snoop.invalidate = h.op == OP_SNP_INV;
      snoop.trk        = h.trk;
      snoop.agent      = h.agent;
      snoop.tag        = h.tag;
      snoop.launched   = now - 1;
      snoop.due        = now - 2 + random.range(delay_min[agent], delay_max[agent]);
      snoops.push_back(snoop);
      if (keep_seen)
        seen.push_back(snoop);
      if (log_launches && h.trk[6:0] < 112) begin
        launches.push_back(now - 1);
        launch_entries.push_back(h.trk[6:0]);
      end
    endfunction

    // a RdShared recalls an owner only, so no sharer may be invalidated for it
    function bit only_shared_reads(bit [45:0] line, int agent);
      int count;
      count = 0;
      foreach (reads[tag])
        if (reads[tag].line == line && int'(reads[tag].agent) != agent) begin
          if (reads[tag].op != OP_RD_SHARED)
            return 0;
          count++;
        end
      return count != 0;
    endfunction

    function int find_read(int agent, bit [7:0] txn);
      foreach (reads[tag])
        if (int'(reads[tag].agent) == agent && reads[tag].txn == txn)
          return tag;
      return -1;
    endfunction

    function void receive_grant(header_t h);
      int tag;
      bit open;
      tag  = find_read(int'(h.agent), h.txn);
      open = tag >= 0;
      if (open)
        open = !reads[tag].header;
      if (!open) begin
        model.fail($sformatf("port B: %s txn %0d to agent %0d matches no open request", op_name(VC_RSP, h.op), h.txn,
                             h.agent));
        return;
      end
      if (reads[tag].line != h.addr)
        model.fail($sformatf("port B: %s to agent %0d names line %h, the request was for %h", op_name(VC_RSP, h.op),
                             h.agent, h.addr, reads[tag].line));
      if (h.op == OP_GRANT && reads[tag].op != OP_UPGRADE)
        model.fail($sformatf("port B: Grant without data for %s of line %h", op_name(VC_REQ, reads[tag].op),
                             h.addr));
      if (h.op == OP_GRANT && reads[tag].halves != 0)
        model.fail($sformatf("port B: Grant for line %h after data flits", h.addr));
      if (h.op == OP_GRANT_DATA && h.tag != tag)
        model.fail($sformatf("port B: GrantData for line %h names tag %0d, the request named %0d", h.addr, h.tag,
                             tag));
      if (grant_after_snoop)
        foreach (snoops[i])
          if (snoops[i].line == h.addr && snoops[i].agent == h.agent)
            model.fail($sformatf("port B: %s for line %h to agent %0d before it answered its snoop of the line",
                                 op_name(VC_RSP, h.op), h.addr, h.agent));
      // the reply without data ends A's snoop in the model, so an open snoop means the reply has not left port A
      if (grant_after_reply && model.a_snooping(h.addr))
        model.fail($sformatf("port B: %s for line %h to agent %0d before the reply to A's snoop of the line left port A",
                             op_name(VC_RSP, h.op), h.addr, h.agent));
      if (keep_grants) begin
        grant_t entry;
        entry.agent      = h.agent;
        entry.line       = h.addr;
        entry.request_op = reads[tag].op;
        entry.op         = h.op;
        entry.trk        = h.trk;
        entry.at         = now - 1;
        grants.push_back(entry);
      end
      reads[tag].header    = 1;
      reads[tag].with_data = h.op == OP_GRANT_DATA;
      reads[tag].trk       = h.trk;
      if (h.op == OP_GRANT || reads[tag].halves == 2)
        finish_read(tag);
    endfunction

    function void receive_wb_go(header_t h);
      int txn;
      bit open;
      txn  = int'(h.txn);
      open = writebacks.exists(txn);
      if (open)
        open = !writebacks[txn].go && int'(writebacks[txn].agent) == int'(h.agent);
      if (!open) begin
        model.fail($sformatf("port B: WbGo txn %0d to agent %0d matches no open writeback", txn, h.agent));
        return;
      end
      if (writebacks[txn].line != h.addr)
        model.fail($sformatf("port B: WbGo names line %h, the writeback was for %h", h.addr, writebacks[txn].line));
      writebacks[txn].go   = 1;
      writebacks[txn].slot = h.tag;
      queue_data(h.tag, writebacks[txn].data, now + wb_data_delay, txn);
    endfunction

    function void queue_data(bit [5:0] tag, bit [511:0] data, longint not_before, int txn);
      data_t entry;
      entry.tag        = tag;
      entry.not_before = not_before;
      entry.txn        = txn;
      entry.data       = data[255:0];
      dat_queue.push_back(entry);
      entry.data       = data[511:256];
      dat_queue.push_back(entry);
    endfunction

    function void receive_data(int tag, bit [255:0] data);
      if (!reads.exists(tag)) begin
        model.fail($sformatf("port B: data flit into tag %0d that board B did not name", tag));
        return;
      end
      if (reads[tag].halves >= 2) begin
        model.fail($sformatf("port B: third data flit into tag %0d", tag));
        return;
      end
      if (reads[tag].header && !reads[tag].with_data) begin
        model.fail($sformatf("port B: data flit into tag %0d after a Grant", tag));
        return;
      end
      reads[tag].data[reads[tag].halves*256 +: 256] = data;
      reads[tag].halves++;
      if (reads[tag].halves == 2 && reads[tag].header)
        finish_read(tag);
    endfunction

    function void finish_read(int tag);
      read_t read;
      ack_t  ack;
      int    agent;
      read  = reads[tag];
      agent = int'(read.agent);
      if (read.with_data)
        model.check_value(read.line, read.data, $sformatf("GrantData to agent %0d", agent));
      else if (model.cache_state(read.line, agent) != CACHE_S)
        model.fail($sformatf("port B: Grant without data to agent %0d, whose copy of line %h was invalidated",
                             agent, read.line));
      model.set_cache(read.line, agent, read.op == OP_RD_SHARED ? CACHE_S : CACHE_E,
                    $sformatf("%s completes for agent %0d", op_name(VC_REQ, read.op), agent));
      ack.agent = read.agent;
      ack.line  = read.line;
      ack.trk   = read.trk;
      ack.due   = now + random.range(ack_delay_min, ack_delay_max);
      acks.push_back(ack);
      // the exchange stays open until the CompAck has left, so the agent sends nothing else for the line before it
      txn_busy[read.txn] = 0;
      pending[key(agent, read.line)] = 3;
      reads.delete(tag);
      reads_done++;
      if (read.op != OP_RD_SHARED && random.chance(store_percent))
        model.write_by_b(read.line, agent);
    endfunction

    function int take_txn();
      for (int i = 0; i < 256; i++) begin
        int candidate;
        candidate = (next_txn + i) % 256;
        if (!txn_busy[candidate]) begin
          txn_busy[candidate] = 1;
          next_txn = (candidate + 1) % 256;
          return candidate;
        end
      end
      return -1;
    endfunction

    function int free_tag();
      for (int t = 0; t < TAGS; t++)
        if (!reads.exists(t))
          return t;
      return -1;
    endfunction

    // answer from the agent's state at the moment the answer leaves
    function bit [263:0] answer(snoop_t snoop);
      int         agent;
      bit [1:0]   state;
      bit [1:0]   next;
      bit [5:0]   op;
      header_t    h;
      agent = int'(snoop.agent);
      state = model.cache_state(snoop.line, agent);
      next  = CACHE_I;
      if (lost.exists(key(agent, snoop.line))) begin
        if (lost[key(agent, snoop.line)] == 1) begin
          queue_data(snoop.tag, random.line_value(), now, -1);
          if (withhold_lost) begin
            data_t high;
            high = dat_queue.pop_back();
            withheld.push_back(dat_queue.pop_back());
            withheld.push_back(high);
          end
        end
        op = OP_RSP_I_DATA;
        if (lost[key(agent, snoop.line)] == 3) begin
          queue_data(snoop.tag, model.value(snoop.line), now, -1);
          op = OP_RSP_S_DATA;
        end
        model.b_answered(snoop.line, agent, op, snoop.trk);
        lost.delete(key(agent, snoop.line));
        h       = make_header(VC_RSP, op, snoop.line);
        h.trk   = snoop.trk;
        h.agent = snoop.agent;
        h.tag   = snoop.tag;
        snoops_answered++;
        return header_flit(h);
      end
      if (writeback_open(agent, snoop.line)) begin
        op = OP_RSP_I_WB;
        answers_wb++;
      end else
        case (state)
          CACHE_S:
            if (!snoop.invalidate && !give_up[agent] && random.chance(keep_percent)) begin
              op   = OP_RSP_S;
              next = CACHE_S;
            end else
              op = OP_RSP_I;
          CACHE_E, CACHE_M:
            if (!snoop.invalidate && !give_up[agent] && random.chance(keep_percent)) begin
              op   = OP_RSP_S_DATA;
              next = CACHE_S;
            end else
              op = OP_RSP_I_DATA;
          default: op = OP_RSP_I;
        endcase
      if (op == OP_RSP_I_DATA || op == OP_RSP_S_DATA)
        queue_data(snoop.tag, model.value(snoop.line), now, -1);
      if (state != next && op != OP_RSP_I_WB)
        model.set_cache(snoop.line, agent, next, $sformatf("agent %0d answers %s", agent, op_name(VC_RSP, op)));
      model.b_answered(snoop.line, agent, op, snoop.trk);
      h       = make_header(VC_RSP, op, snoop.line);
      h.trk   = snoop.trk;
      h.agent = snoop.agent;
      h.tag   = snoop.tag;
      snoops_answered++;
      return header_flit(h);
    endfunction

    function bit next_response(output bit [263:0] flit);
      int      best;
      header_t h;
      best = -1;
      foreach (snoops[i])
        if (snoops[i].due <= now && !dead[snoops[i].agent] && (best < 0 || snoops[i].due < snoops[best].due))
          best = i;
      if (best >= 0) begin
        late_total += now - snoops[best].due;
        flit = answer(snoops[best]);
        snoops.delete(best);
        return 1;
      end
      if (strays.size() != 0) begin
        stray_t entry;
        entry   = strays.pop_front();
        h       = make_header(VC_RSP, entry.op, entry.line);
        h.trk   = entry.trk;
        h.agent = entry.agent;
        flit    = header_flit(h);
        return 1;
      end
      foreach (acks[i])
        if (acks[i].due <= now) begin
          h       = make_header(VC_RSP, OP_COMP_ACK, acks[i].line);
          h.trk   = acks[i].trk;
          h.agent = acks[i].agent;
          flit    = header_flit(h);
          pending.delete(key(int'(acks[i].agent), acks[i].line));
          acks.delete(i);
          return 1;
        end
      return 0;
    endfunction

    function bit next_data(output bit [263:0] flit);
      if (dat_queue.size() == 0 || dat_queue[0].not_before > now || dat_hold_until > now)
        return 0;
      flit = data_flit(dat_queue[0].tag, dat_queue[0].data);
      if (dat_queue[0].txn >= 0 && writebacks.exists(dat_queue[0].txn)) begin
        int txn;
        txn = dat_queue[0].txn;
        writebacks[txn].halves_sent++;
        if (writebacks[txn].halves_sent == 2) begin
          pending.delete(key(int'(writebacks[txn].agent), writebacks[txn].line));
          txn_busy[txn] = 0;
          writebacks.delete(txn);
          writebacks_done++;
        end
      end
      void'(dat_queue.pop_front());
      return 1;
    endfunction

    // the first intent that can go on the given channel; intents made moot by the agent's state are dropped
    function bit next_request(int vc, output bit [263:0] flit);
      if (vc == VC_SNP && !hold_writebacks && held.size() != 0) begin
        flit = held.pop_front();
        return 1;
      end
      for (int i = 0; i < intents.size() && i < 64; i++) begin
        intent_t    entry;
        int         agent;
        bit [1:0]   state;
        bit [5:0]   op;
        header_t    h;
        entry = intents[i];
        agent = int'(entry.agent);
        if (pending.exists(key(agent, entry.line)))
          continue;
        state = model.cache_state(entry.line, agent);
        if ((entry.intent == INTENT_SHARE && state != CACHE_I) || (entry.intent == INTENT_OWN && state >= CACHE_E) ||
            (entry.intent == INTENT_WRITEBACK && state < CACHE_E)) begin
          intents.delete(i);
          i--;
          continue;
        end
        if (entry.intent == INTENT_WRITEBACK) begin
          writeback_t writeback;
          int         txn;
          if (vc != VC_SNP)
            continue;
          txn = take_txn();
          if (txn < 0)
            return 0;
          writeback.line        = entry.line;
          writeback.agent       = entry.agent;
          writeback.data        = model.value(entry.line);
          writeback.go          = 0;
          writeback.slot        = 0;
          writeback.halves_sent = 0;
          writeback.sent        = now;
          writebacks[txn]       = writeback;
          pending[key(agent, entry.line)] = 2;
          model.set_cache(entry.line, agent, CACHE_I, $sformatf("agent %0d sends WbReq", agent));
          h       = make_header(VC_SNP, OP_WB_REQ, entry.line);
          h.txn   = 8'(txn);
          h.agent = entry.agent;
          flit    = header_flit(h);
          intents.delete(i);
          // the agent has issued its WbReq, and board B keeps it until released
          if (hold_writebacks) begin
            held.push_back(flit);
            i--;
            continue;
          end
          return 1;
        end else begin
          read_t read;
          int    tag;
          int    txn;
          if (vc != VC_REQ)
            continue;
          if (reads.size() >= max_reads)
            return 0;
          tag = free_tag();
          if (tag < 0)
            return 0;
          txn = take_txn();
          if (txn < 0)
            return 0;
          op = entry.intent == INTENT_SHARE ? OP_RD_SHARED : (state == CACHE_S ? OP_UPGRADE : OP_RD_OWN);
          read.line      = entry.line;
          read.agent     = entry.agent;
          read.op        = op;
          read.txn       = 8'(txn);
          read.header    = 0;
          read.with_data = 0;
          read.trk       = 0;
          read.halves    = 0;
          read.data      = '0;
          read.sent      = now;
          reads[tag]     = read;
          pending[key(agent, entry.line)] = 1;
          if (first_request_at == 0)
            first_request_at = now;
          last_request_at = now;
          h       = make_header(VC_REQ, op, entry.line);
          h.txn   = 8'(txn);
          h.agent = entry.agent;
          h.tag   = 6'(tag);
          flit    = header_flit(h);
          intents.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    function void random_traffic();
      int        agent;
      bit [45:0] line;
      bit [1:0]  state;
      if (pool.size() == 0 || !random.chance(traffic_percent) || intents.size() > 32)
        return;
      agent = random.below(AGENTS);
      if (!active[agent] || dead[agent])
        return;
      line  = pool[random.below(pool.size())];
      if (pending.exists(key(agent, line)))
        return;
      state = model.cache_state(line, agent);
      case (state)
        CACHE_I: request(agent, line, random.chance(50) ? INTENT_SHARE : INTENT_OWN);
        CACHE_S:
          if (random.chance(50))
            request(agent, line, INTENT_OWN);
          else if (random.chance(40))
            drop(agent, line);
        default:
          if (random.chance(50))
            store(agent, line);
          else
            request(agent, line, INTENT_WRITEBACK);
      endcase
    endfunction

    function void step();
      bit [263:0] flit;
      bit         sent;
      out_valid  = 0;
      out_flit   = '0;
      out_credit = '0;
      if (!link_up)
        return;
      random_traffic();
      // the agent issues its WbReq at once, and board B keeps it until an SNP credit comes
      if (queue_writebacks && !hold_writebacks && credit[VC_SNP] == 0) begin
        hold_writebacks = 1;
        void'(next_request(VC_SNP, flit));
        hold_writebacks = 0;
      end
      sent = 0;
      if (credit[VC_RSP] > 0 && next_response(flit)) begin
        credit[VC_RSP]--;
        sent = 1;
      end
      for (int k = 0; k < 3 && !sent; k++) begin
        int choice;
        choice = (priority_turn + k) % 3;
        if (choice == 0 && credit[VC_DAT] > 0 && next_data(flit)) begin
          credit[VC_DAT]--;
          sent = 1;
        end else if (choice == 1 && credit[VC_SNP] > 0 && next_request(VC_SNP, flit)) begin
          credit[VC_SNP]--;
          sent = 1;
        end else if (choice == 2 && credit[VC_REQ] > 0 && next_request(VC_REQ, flit)) begin
          credit[VC_REQ]--;
          sent = 1;
        end
      end
      priority_turn = (priority_turn + 1) % 3;
      if (sent) begin
        out_valid   = 1;
        out_flit    = flit;
        progress_at = now;
        model.note($sformatf("B  -> %s", describe(flit)));
      end
      for (int vc = 0; vc < 4; vc++)
        if (!hold[vc] && owed[vc] > 0) begin
          out_credit[vc] = 1;
          owed[vc]--;
        end
      given_last = out_credit;
    endfunction
  endclass

endpackage
