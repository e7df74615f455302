`timescale 1ns/1ps

package cbr_home_pkg;

  import cbr_ref_pkg::*;

  typedef struct packed {
    bit [45:0]  line;
    bit         invalidate;
    bit         has_tag;
    bit [5:0]   tag;
    longint     sent;
    bit         replied;
    bit [5:0]   reply_op;
    bit         timeout;
    bit         poison;
    longint     replied_at;
  } snoop_t;

  typedef struct packed {
    bit [45:0] line;
    bit [5:0]  op;
    bit [3:0]  agent;
    bit [5:0]  slot;
    longint    due;
    bit        answered;
  } request_t;

  typedef struct packed {
    bit [45:0] line;
    longint    due;
    bit        go_sent;
    bit [5:0]  tag;
  } writeback_t;

  typedef struct packed {
    bit [45:0] line;
    bit        invalidate;
    bit        overlap;
  } plan_t;

  typedef struct packed {
    bit [45:0] line;
    bit [5:0]  op;
    bit [3:0]  agent;
    bit        with_data;
    longint    at;
  } request_log_t;

  typedef struct packed {
    bit [45:0] line;
    bit [7:0]  txn;
    bit        invalidate;
    bit [5:0]  op;
    bit        timeout;
    bit        poison;
    longint    sent;
    longint    replied_at;
  } reply_t;

  // home of board A; its snoops stand for the other requesters of board A
  class cbr_home;
    cbr_ref     model;
    cbr_random  random;
    longint     now;

    int         credit[4];
    int         given[4];
    bit [3:0]   given_last;
    int         owed[4];
    int         grant[4];
    bit [3:0]   hold;
    int         pass_credits[4];
    bit         link_up;
    longint     snoop_credit_at;

    int         tag_kind[TAGS];
    int         tag_txn[TAGS];
    int         tag_halves[TAGS];
    bit [511:0] tag_data[TAGS];
    int         writeback_tags;

    snoop_t     snoops[int];
    request_t   requests[int];
    writeback_t writebacks[int];
    int         line_request[bit [45:0]];
    int         line_writeback[bit [45:0]];
    int         line_snoop[bit [45:0]];
    int         line_snoops[bit [45:0]][$];
    bit         line_blocked[bit [45:0]];
    int         request_queue[$];
    int         writeback_queue[$];
    int         next_txn;
    int         priority_turn;

    bit [263:0] rsp_queue[$];
    bit [263:0] dat_queue[$];
    plan_t      plan[$];
    reply_t     replies[$];
    bit         keep_replies;
    bit         ordered_replies;
    request_log_t answered[$];
    bit         keep_answers;
    bit         hold_line[bit [45:0]];
    bit         hold_writeback[bit [45:0]];
    bit         requests_wait_snoops;
    bit         replies_before_requests;
    int         request_order[bit [45:0]][$];
    bit         complete_during_snoop;
    bit         completed_in_snoop[bit [45:0]];

    int         snoop_percent;
    int         snoop_inv_percent;
    bit [45:0]  pool[$];
    int         a_write_percent;
    int         latency_min;
    int         latency_max;
    int         max_snoops;

    bit         allow_timeout;
    bit         allow_poison;
    bit         allow_late_shared;
    int         precise;
    bit [15:0]  mask;

    int         snoops_sent;
    int         snoops_done;
    int         replies_with_data;
    int         replies_timeout;
    int         replies_poison;
    int         requests_done;
    int         writebacks_done;
    longint     progress_at;

    bit         out_valid;
    bit [263:0] out_flit;
    bit [3:0]   out_credit;

    function new(cbr_ref reference, bit [63:0] seed);
      model               = reference;
      random            = new(seed);
      grant             = '{16, 16, 16, 16};
      hold              = '0;
      writeback_tags    = 8;
      snoop_percent     = 0;
      snoop_inv_percent = 50;
      a_write_percent   = 50;
      latency_min       = 6;
      latency_max       = 30;
      max_snoops        = 200;
      allow_timeout     = 0;
      allow_poison      = 0;
      allow_late_shared = 0;
      precise           = 0;
      mask              = 16'hFFFF;
      keep_replies      = 0;
      ordered_replies   = 0;
      keep_answers      = 0;
      requests_wait_snoops = 0;
      replies_before_requests = 0;
      complete_during_snoop = 0;
      reset();
    endfunction

    function void reset();
      for (int vc = 0; vc < 4; vc++) begin
        credit[vc] = 0;
        given[vc]  = 0;
        owed[vc]   = 0;
        pass_credits[vc] = 0;
      end
      given_last      = '0;
      link_up         = 0;
      snoop_credit_at = 0;
      for (int t = 0; t < TAGS; t++) begin
        tag_kind[t]   = 0;
        tag_halves[t] = 0;
      end
      snoops.delete();
      requests.delete();
      writebacks.delete();
      line_request.delete();
      line_writeback.delete();
      line_snoop.delete();
      line_snoops.delete();
      line_blocked.delete();
      hold_line.delete();
      hold_writeback.delete();
      request_order.delete();
      completed_in_snoop.delete();
      request_queue.delete();
      writeback_queue.delete();
      rsp_queue.delete();
      dat_queue.delete();
      plan.delete();
      next_txn      = 0;
      priority_turn = 0;
      out_valid     = 0;
      out_flit      = '0;
      out_credit    = '0;
      progress_at   = now;
    endfunction

    function bit quiet();
      return snoops.size() == 0 && requests.size() == 0 && writebacks.size() == 0 && plan.size() == 0 &&
             rsp_queue.size() == 0 && dat_queue.size() == 0;
    endfunction

    function int free_tags();
      int count;
      count = 0;
      for (int t = 0; t < TAGS; t++)
        if (tag_kind[t] == 0)
          count++;
      return count;
    endfunction

    // a random free tag
    function int take_tag(int kind, int txn);
      int start;
      start = random.below(TAGS);
      for (int i = 0; i < TAGS; i++) begin
        int t;
        t = (start + i) % TAGS;
        if (tag_kind[t] == 0) begin
          tag_kind[t]   = kind;
          tag_txn[t]    = txn;
          tag_halves[t] = 0;
          return t;
        end
      end
      return -1;
    endfunction

    // overlap lets the snoop go while earlier snoops of the line are still open
    function void add_snoop(bit [45:0] line, bit invalidate, bit overlap = 0);
      plan_t entry;
      entry.line       = line;
      entry.invalidate = invalidate;
      entry.overlap    = overlap;
      plan.push_back(entry);
    endfunction

    function bit unreplied(bit [45:0] line);
      if (!line_snoops.exists(line))
        return 0;
      foreach (line_snoops[line][i])
        if (!snoops[line_snoops[line][i]].replied)
          return 1;
      return 0;
    endfunction

    function bit open_invalidation(bit [45:0] line);
      if (!line_snoops.exists(line))
        return 0;
      foreach (line_snoops[line][i])
        if (snoops[line_snoops[line][i]].invalidate)
          return 1;
      return 0;
    endfunction

    function void forget_snoop(bit [45:0] line, int txn);
      if (!line_snoops.exists(line))
        return;
      foreach (line_snoops[line][i])
        if (line_snoops[line][i] == txn) begin
          line_snoops[line].delete(i);
          break;
        end
      if (line_snoops[line].size() != 0) begin
        line_snoop[line] = line_snoops[line][0];
        return;
      end
      line_snoops.delete(line);
      line_snoop.delete(line);
      completed_in_snoop.delete(line);
    endfunction

    function string status();
      return $sformatf("home: %0d snoops, %0d requests, %0d writebacks, %0d planned, rsp %0d dat %0d, credits %0d/%0d/%0d/%0d",
                       snoops.size(), requests.size(), writebacks.size(), plan.size(), rsp_queue.size(),
                       dat_queue.size(), credit[0], credit[1], credit[2], credit[3]);
    endfunction

    function void dump();
      $display("%s", status());
      foreach (snoops[txn])
        $display("  snoop txn %0d line %h %s sent %0d replied %0d op %s tag %0d halves %0d", txn, snoops[txn].line,
                 snoops[txn].invalidate ? "SnpInv" : "SnpShared", snoops[txn].sent, snoops[txn].replied,
                 op_name(VC_RSP, snoops[txn].reply_op), snoops[txn].tag,
                 snoops[txn].has_tag ? tag_halves[snoops[txn].tag] : 0);
      foreach (requests[txn])
        $display("  request txn %0d line %h %s answered %0d", txn, requests[txn].line,
                 op_name(VC_REQ, requests[txn].op), requests[txn].answered);
      foreach (writebacks[txn])
        $display("  writeback txn %0d line %h go %0d", txn, writebacks[txn].line, writebacks[txn].go_sent);
    endfunction

    // the flit and credits that the slice drove in the previous cycle
    function void sample(bit valid, bit [263:0] flit, bit [3:0] credit_in);
      for (int vc = 0; vc < 4; vc++)
        if (credit_in[vc]) begin
          credit[vc]++;
          if (vc == VC_SNP && snoop_credit_at == 0)
            snoop_credit_at = now;
          if (credit[vc] > a_rx_credits(vc))
            model.fail($sformatf("port A: slice returned %0d credits on VC %0d, more than its %0d", credit[vc], vc,
                                 a_rx_credits(vc)));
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
          model.fail($sformatf("port A: slice sent %s without a credit", describe(flit)));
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
      model.note($sformatf("A  <- %s", describe(flit)));
      if (h.vc != VC_DAT && !spare_bits_clear(flit))
        model.fail($sformatf("port A: spare payload bits set in %s", describe(flit)));
      case (h.vc)
        VC_REQ:  receive_request(h);
        VC_SNP:
          if (h.op == OP_WB_REQ)
            receive_writeback(h);
          else
            model.fail($sformatf("port A: unexpected %s", describe(flit)));
        VC_RSP:
          if (h.op == OP_COMP_ACK)
            receive_comp_ack(h);
          else if (h.op == OP_RSP_I || h.op == OP_RSP_S || h.op == OP_RSP_I_DATA || h.op == OP_RSP_S_DATA ||
                   h.op == OP_RSP_I_WB)
            receive_reply(h);
          else
            model.fail($sformatf("port A: unexpected %s", describe(flit)));
        default: receive_data(int'(h.op), flit[255:0]);
      endcase
    endfunction

    function void receive_request(header_t h);
      request_t request;
      int       txn;
      txn = int'(h.txn);
      if (h.op != OP_RD_SHARED && h.op != OP_RD_OWN && h.op != OP_UPGRADE) begin
        model.fail($sformatf("port A: unknown request opcode %h", h.op));
        return;
      end
      // agents whose requests for the line a run expects at A in this order
      if (request_order.exists(h.addr) && request_order[h.addr].size() != 0) begin
        if (request_order[h.addr][0] != int'(h.agent))
          model.fail($sformatf("port A: %s of agent %0d for line %h overtook the earlier request of agent %0d",
                               op_name(VC_REQ, h.op), h.agent, h.addr, request_order[h.addr][0]));
        else
          void'(request_order[h.addr].pop_front());
      end
      // set only while every request for the line arrived behind A's snoop of it or was passed by it
      if (replies_before_requests && unreplied(h.addr))
        model.fail($sformatf("port A: %s for line %h before the reply to A's snoop that it waits for",
                             op_name(VC_REQ, h.op), h.addr));
      if (txn >= 128)
        model.fail($sformatf("port A: %s for line %h carries txn %0d, not a tracker index", op_name(VC_REQ, h.op),
                             h.addr, txn));
      if (requests.exists(txn)) begin
        model.fail($sformatf("port A: txn %0d reused while its request is open", txn));
        return;
      end
      if (line_request.exists(h.addr))
        model.fail($sformatf("port A: second request for line %h while txn %0d is open", h.addr,
                             line_request[h.addr]));
      if (line_writeback.exists(h.addr))
        model.fail($sformatf("port A: request for line %h while its writeback is open", h.addr));
      if (model.owners(h.addr) != 0)
        model.fail($sformatf("port A: %s for line %h while B agent %b still owns it", op_name(VC_REQ, h.op), h.addr,
                             model.owners(h.addr)));
      if (h.op == OP_UPGRADE && model.cache_state(h.addr, int'(h.agent)) != CACHE_S)
        model.fail($sformatf("port A: Upgrade for line %h from agent %0d, which no longer holds it, is not sent as RdOwn",
                             h.addr, h.agent));
      if (h.op == OP_RD_OWN && model.cache_state(h.addr, int'(h.agent)) == CACHE_S)
        model.fail($sformatf("port A: RdOwn for line %h from agent %0d, which still holds it shared", h.addr, h.agent));
      if (h.op != OP_RD_SHARED && $countones(model.holders(h.addr)) > 1)
        model.fail($sformatf("port A: %s for line %h while B agents %b still hold it", op_name(VC_REQ, h.op), h.addr,
                             model.holders(h.addr)));
      request.line     = h.addr;
      request.op       = h.op;
      request.agent    = h.agent;
      request.slot     = h.tag;
      request.due      = now + random.range(latency_min, latency_max);
      request.answered = 0;
      requests[txn]    = request;
      line_request[h.addr] = txn;
      request_queue.push_back(txn);
    endfunction

    function void receive_writeback(header_t h);
      writeback_t writeback;
      int         txn;
      txn = int'(h.txn);
      if (txn >= 144 || (txn >= 112 && txn < 128))
        model.fail($sformatf("port A: WbReq for line %h carries txn %0d, neither a tracker nor a writeback buffer entry",
                             h.addr, txn));
      if (writebacks.exists(txn)) begin
        model.fail($sformatf("port A: writeback txn %0d reused while open", txn));
        return;
      end
      if (line_writeback.exists(h.addr))
        model.fail($sformatf("port A: second writeback for line %h", h.addr));
      // a writeback may overtake the CompAck of the request that brought the line, never the completion itself
      if (line_request.exists(h.addr))
        if (!requests[line_request[h.addr]].answered)
          model.fail($sformatf("port A: writeback for line %h while request txn %0d waits for its completion", h.addr,
                               line_request[h.addr]));
      if (model.view(h.addr) != VIEW_OWNED)
        model.fail($sformatf("port A: WbReq for line %h that the slice does not own in A's view", h.addr));
      writeback.line    = h.addr;
      writeback.due     = now + random.range(latency_min, latency_max);
      writeback.go_sent = 0;
      writeback.tag     = 0;
      writebacks[txn]   = writeback;
      line_writeback[h.addr] = txn;
      writeback_queue.push_back(txn);
    endfunction

    function void receive_comp_ack(header_t h);
      int txn;
      bit open;
      txn  = int'(h.txn);
      open = requests.exists(txn);
      if (open)
        open = requests[txn].answered;
      if (!open) begin
        model.fail($sformatf("port A: CompAck txn %0d for line %h matches no completed request", txn, h.addr));
        return;
      end
      if (requests[txn].line != h.addr)
        model.fail($sformatf("port A: CompAck txn %0d names line %h, the request was for %h", txn, h.addr,
                             requests[txn].line));
      line_blocked.delete(requests[txn].line);
      line_request.delete(requests[txn].line);
      requests.delete(txn);
      requests_done++;
    endfunction

    function void receive_reply(header_t h);
      int        txn;
      bit        data;
      bit        open;
      bit [45:0] line;
      txn  = int'(h.txn);
      open = snoops.exists(txn);
      if (open)
        open = !snoops[txn].replied;
      if (!open) begin
        model.fail($sformatf("port A: %s txn %0d for line %h answers no open snoop", op_name(VC_RSP, h.op), txn,
                             h.addr));
        return;
      end
      if (snoops[txn].line != h.addr)
        model.fail($sformatf("port A: reply txn %0d names line %h, the snoop was for %h", txn, h.addr,
                             snoops[txn].line));
      if (h.op == OP_RSP_I_WB || (snoops[txn].invalidate && (h.op == OP_RSP_S || h.op == OP_RSP_S_DATA)))
        model.fail($sformatf("port A: %s is no legal reply to %s of line %h", op_name(VC_RSP, h.op),
                             snoops[txn].invalidate ? "SnpInv" : "SnpShared", h.addr));
      // replies of one line in the order of their snoops, and I only once no B agent holds the line
      if (ordered_replies) begin
        line = snoops[txn].line;
        foreach (line_snoops[line][i]) begin
          int earlier;
          earlier = line_snoops[line][i];
          if (earlier == txn)
            break;
          if (!snoops[earlier].replied) begin
            model.fail($sformatf("port A: %s txn %0d for line %h left before the reply to the earlier snoop txn %0d",
                                 op_name(VC_RSP, h.op), txn, h.addr, earlier));
            break;
          end
        end
        if ((h.op == OP_RSP_I || h.op == OP_RSP_I_DATA) && model.holders(line) != 0)
          model.fail($sformatf("port A: %s txn %0d for line %h while B agents %b still hold the line",
                               op_name(VC_RSP, h.op), txn, line, model.holders(line)));
      end
      if (h.timeout && !allow_timeout)
        model.fail($sformatf("port A: reply for line %h carries timeout", h.addr));
      if (h.poison && !allow_poison)
        model.fail($sformatf("port A: reply for line %h carries poison", h.addr));
      snoops[txn].replied    = 1;
      snoops[txn].reply_op   = h.op;
      snoops[txn].timeout    = h.timeout;
      snoops[txn].poison     = h.poison;
      snoops[txn].replied_at = now - 1;
      data = h.op == OP_RSP_I_DATA || h.op == OP_RSP_S_DATA;
      if (data) begin
        if (!snoops[txn].has_tag) begin
          model.fail($sformatf("port A: data reply for line %h that the slice did not own in A's view", h.addr));
          finish_snoop(txn);
        end else if (h.tag != snoops[txn].tag) begin
          model.fail($sformatf("port A: data reply for line %h names tag %0d, the snoop named %0d", h.addr, h.tag,
                               snoops[txn].tag));
        end else if (tag_halves[snoops[txn].tag] == 2)
          finish_snoop(txn);
      end else begin
        if (snoops[txn].has_tag && tag_halves[snoops[txn].tag] != 0)
          model.fail($sformatf("port A: data arrived for line %h but its reply has none", h.addr));
        finish_snoop(txn);
      end
    endfunction

    function void receive_data(int tag, bit [255:0] data);
      if (tag_kind[tag] == 0) begin
        model.fail($sformatf("port A: data flit into tag %0d that A's home did not name", tag));
        return;
      end
      if (tag_halves[tag] >= 2) begin
        model.fail($sformatf("port A: third data flit into tag %0d", tag));
        return;
      end
      tag_data[tag][tag_halves[tag]*256 +: 256] = data;
      tag_halves[tag]++;
      if (tag_halves[tag] < 2)
        return;
      if (tag_kind[tag] == 1) begin
        int txn;
        txn = tag_txn[tag];
        if (snoops.exists(txn))
          if (snoops[txn].replied)
            finish_snoop(txn);
      end else
        finish_writeback(tag_txn[tag]);
    endfunction

    function void finish_snoop(int txn);
      snoop_t    snoop;
      bit        shared;
      bit        data;
      bit        completed;
      bit [15:0] answers;
      reply_t    reply;
      snoop  = snoops[txn];
      // a completion sent while snoops of the line were open follows them in A's order, so their replies leave
      // A's view alone
      completed = completed_in_snoop.exists(snoop.line);
      shared = snoop.reply_op == OP_RSP_S || snoop.reply_op == OP_RSP_S_DATA;
      data   = snoop.reply_op == OP_RSP_I_DATA || snoop.reply_op == OP_RSP_S_DATA;
      if (data && snoop.has_tag) begin
        model.check_value(snoop.line, tag_data[snoop.tag], "snoop data at A");
        model.write_memory(snoop.line, tag_data[snoop.tag]);
        replies_with_data++;
      end
      answers = model.shared_answers(snoop.line, 8'(txn));
      if (shared && answers == 0)
        model.fail($sformatf("port A: reply S for line %h although no agent kept S", snoop.line));
      // a timed-out reply counts a late answer as I, even one that kept S
      if (!shared && answers != 0 && !(snoop.timeout && allow_late_shared))
        model.fail($sformatf("port A: reply I for line %h although agents %b kept S", snoop.line, answers));
      if (precise == 2 && model.snooped_agents(snoop.line) != (model.holders_at_snoop(snoop.line) & mask))
        model.fail($sformatf("fan-out: snoop of line %h reached agents %b, the holders were %b", snoop.line,
                             model.snooped_agents(snoop.line), model.holders_at_snoop(snoop.line) & mask));
      if (precise == 1 && (model.holders_at_snoop(snoop.line) & mask & ~model.snooped_agents(snoop.line)) != 0)
        model.fail($sformatf("fan-out: snoop of line %h missed holders %b", snoop.line,
                             model.holders_at_snoop(snoop.line) & mask & ~model.snooped_agents(snoop.line)));
      if (!completed) begin
        model.set_view(snoop.line, shared ? VIEW_S : VIEW_I, "snoop reply at A");
        model.check_memory(snoop.line, "snoop reply at A");
      end
      if (snoop.has_tag)
        tag_kind[snoop.tag] = 0;
      model.a_snoop_end(snoop.line, 8'(txn));
      forget_snoop(snoop.line, txn);
      if (snoop.timeout)
        replies_timeout++;
      if (snoop.poison)
        replies_poison++;
      if (keep_replies) begin
        reply.line       = snoop.line;
        reply.txn        = 8'(txn);
        reply.invalidate = snoop.invalidate;
        reply.op         = snoop.reply_op;
        reply.timeout    = snoop.timeout;
        reply.poison     = snoop.poison;
        reply.sent       = snoop.sent;
        reply.replied_at = snoop.replied_at;
        replies.push_back(reply);
      end
      snoops.delete(txn);
      snoops_done++;
      if (snoop.invalidate && !shared && !completed && random.chance(a_write_percent))
        model.write_by_a(snoop.line);
    endfunction

    function void finish_writeback(int txn);
      writeback_t writeback;
      writeback = writebacks[txn];
      model.check_value(writeback.line, tag_data[writeback.tag], "writeback data at A");
      model.write_memory(writeback.line, tag_data[writeback.tag]);
      model.set_view(writeback.line, VIEW_I, "writeback at A");
      tag_kind[writeback.tag] = 0;
      line_writeback.delete(writeback.line);
      writebacks.delete(txn);
      writebacks_done++;
    endfunction

    function void answer_requests();
      if (requests_wait_snoops && snoops.size() != 0)
        return;
      for (int i = 0; i < request_queue.size(); i++) begin
        int       txn;
        request_t request;
        bit       open_snoop;
        bit       grant_only;
        txn     = request_queue[i];
        request = requests[txn];
        open_snoop = line_snoop.exists(request.line);
        if (request.due > now || (open_snoop && !complete_during_snoop) || hold_line.exists(request.line))
          continue;
        model.check_memory(request.line, "A completes a request");
        // an open SnpInv has already invalidated the slice in A's order
        grant_only = request.op == OP_UPGRADE && model.view(request.line) != VIEW_I;
        if (open_snoop)
          grant_only = grant_only && !open_invalidation(request.line);
        if (grant_only) begin
          header_t h;
          h     = make_header(VC_RSP, OP_GRANT, request.line);
          h.txn = 8'(txn);
          rsp_queue.push_back(header_flit(h));
        end else begin
          bit [511:0] data;
          data = model.memory(request.line);
          dat_queue.push_back(data_flit(request.slot, data[255:0]));
          dat_queue.push_back(data_flit(request.slot, data[511:256]));
        end
        if (keep_answers) begin
          request_log_t entry;
          entry.line      = request.line;
          entry.op        = request.op;
          entry.agent     = request.agent;
          entry.with_data = !grant_only;
          entry.at        = now;
          answered.push_back(entry);
        end
        model.set_view(request.line, request.op == OP_RD_SHARED ? VIEW_S : VIEW_OWNED, "A completes a request");
        if (open_snoop)
          completed_in_snoop[request.line] = 1;
        requests[txn].answered   = 1;
        line_blocked[request.line] = 1;
        request_queue.delete(i);
        i--;
      end
    endfunction

    function void answer_writebacks();
      for (int i = 0; i < writeback_queue.size(); i++) begin
        int      txn;
        int      tag;
        header_t h;
        txn = writeback_queue[i];
        if (writebacks[txn].due > now || hold_writeback.exists(writebacks[txn].line))
          continue;
        tag = take_tag(2, txn);
        if (tag < 0)
          return;
        writebacks[txn].tag     = 6'(tag);
        writebacks[txn].go_sent = 1;
        h     = make_header(VC_RSP, OP_WB_GO, writebacks[txn].line);
        h.txn = 8'(txn);
        h.tag = 6'(tag);
        rsp_queue.push_back(header_flit(h));
        writeback_queue.delete(i);
        i--;
      end
    endfunction

    function bit line_free(bit [45:0] line);
      return !line_snoop.exists(line) && !line_blocked.exists(line);
    endfunction

    // one snoop from the plan, or a random one from the pool
    function bit issue_snoop(output bit [263:0] flit);
      bit [45:0] line;
      bit        invalidate;
      bit        ready;
      int        txn;
      int        tag;
      snoop_t    snoop;
      header_t   h;
      if (snoops.size() >= max_snoops || snoops.size() >= 250)
        return 0;
      if (plan.size() != 0) begin
        line       = plan[0].line;
        invalidate = plan[0].invalidate;
        ready      = plan[0].overlap ? !line_blocked.exists(line) : line_free(line);
        if (!ready)
          return 0;
      end else if (pool.size() != 0 && random.chance(snoop_percent)) begin
        line       = pool[random.below(pool.size())];
        invalidate = random.chance(snoop_inv_percent);
        if (!line_free(line))
          return 0;
      end else
        return 0;
      tag = -1;
      if (model.view(line) == VIEW_OWNED) begin
        if (free_tags() <= writeback_tags)
          return 0;
      end
      txn = -1;
      for (int i = 0; i < 256; i++) begin
        int candidate;
        candidate = (next_txn + i) % 256;
        if (!snoops.exists(candidate)) begin
          txn = candidate;
          break;
        end
      end
      if (txn < 0)
        return 0;
      next_txn = (txn + 1) % 256;
      if (model.view(line) == VIEW_OWNED)
        tag = take_tag(1, txn);
      if (plan.size() != 0)
        void'(plan.pop_front());
      snoop.line       = line;
      snoop.invalidate = invalidate;
      snoop.has_tag    = tag >= 0;
      snoop.tag        = tag >= 0 ? 6'(tag) : 6'(0);
      snoop.sent       = now;
      snoop.replied    = 0;
      snoop.reply_op   = 0;
      snoop.timeout    = 0;
      snoop.poison     = 0;
      snoop.replied_at = 0;
      snoops[txn]      = snoop;
      if (!line_snoop.exists(line))
        line_snoop[line] = txn;
      line_snoops[line].push_back(txn);
      model.a_snoop_start(line, invalidate, 8'(txn));
      h     = make_header(VC_SNP, invalidate ? OP_SNP_INV : OP_SNP_SHARED, line);
      h.txn = 8'(txn);
      h.tag = snoop.tag;
      flit  = header_flit(h);
      snoops_sent++;
      return 1;
    endfunction

    function void step();
      bit [263:0] flit;
      bit         sent;
      out_valid  = 0;
      out_flit   = '0;
      out_credit = '0;
      if (!link_up)
        return;
      answer_requests();
      answer_writebacks();
      sent = 0;
      for (int k = 0; k < 3 && !sent; k++) begin
        int choice;
        choice = (priority_turn + k) % 3;
        if (choice == 0 && rsp_queue.size() != 0 && credit[VC_RSP] > 0) begin
          flit = rsp_queue.pop_front();
          credit[VC_RSP]--;
          sent = 1;
        end else if (choice == 1 && dat_queue.size() != 0 && credit[VC_DAT] > 0) begin
          flit = dat_queue.pop_front();
          credit[VC_DAT]--;
          sent = 1;
        end else if (choice == 2 && credit[VC_SNP] > 0) begin
          if (issue_snoop(flit)) begin
            credit[VC_SNP]--;
            sent = 1;
          end
        end
      end
      priority_turn = (priority_turn + 1) % 3;
      if (sent) begin
        out_valid   = 1;
        out_flit    = flit;
        progress_at = now;
        model.note($sformatf("A  -> %s", describe(flit)));
      end
      // pass_credits lets single credits through a held VC
      for (int vc = 0; vc < 4; vc++)
        if ((!hold[vc] || pass_credits[vc] > 0) && owed[vc] > 0) begin
          out_credit[vc] = 1;
          owed[vc]--;
          if (hold[vc])
            pass_credits[vc]--;
        end
      given_last = out_credit;
    endfunction
  endclass

endpackage
