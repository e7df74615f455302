`timescale 1ns/1ps

package cbr_ref_pkg;

  // virtual channels
  localparam int VC_REQ = 0;
  localparam int VC_SNP = 1;
  localparam int VC_RSP = 2;
  localparam int VC_DAT = 3;

  // opcodes
  localparam bit [5:0] OP_RD_SHARED  = 6'h01;
  localparam bit [5:0] OP_RD_OWN     = 6'h02;
  localparam bit [5:0] OP_UPGRADE    = 6'h03;
  localparam bit [5:0] OP_SNP_SHARED = 6'h01;
  localparam bit [5:0] OP_SNP_INV    = 6'h02;
  localparam bit [5:0] OP_WB_REQ     = 6'h04;
  localparam bit [5:0] OP_RSP_I      = 6'h01;
  localparam bit [5:0] OP_RSP_S      = 6'h02;
  localparam bit [5:0] OP_RSP_I_WB   = 6'h03;
  localparam bit [5:0] OP_RSP_I_DATA = 6'h05;
  localparam bit [5:0] OP_RSP_S_DATA = 6'h06;
  localparam bit [5:0] OP_COMP_ACK   = 6'h08;
  localparam bit [5:0] OP_GRANT      = 6'h09;
  localparam bit [5:0] OP_GRANT_DATA = 6'h0A;
  localparam bit [5:0] OP_WB_GO      = 6'h0B;

  // registers
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CTRL          = 12'h004;
  localparam bit [11:0] REG_AGENT_MASK    = 12'h008;
  localparam bit [11:0] REG_HASH_SEL      = 12'h00C;
  localparam bit [11:0] REG_TIMEOUT       = 12'h010;
  localparam bit [11:0] REG_SWEEP         = 12'h014;
  localparam bit [11:0] REG_STATUS        = 12'h018;
  localparam bit [11:0] REG_VALID_WAYS    = 12'h01C;
  localparam bit [11:0] REG_CE_COUNT      = 12'h020;
  localparam bit [11:0] REG_UE_INFO       = 12'h024;
  localparam bit [11:0] REG_TIMEOUT_COUNT = 12'h028;
  localparam bit [11:0] REG_LATE_COUNT    = 12'h02C;
  localparam bit [11:0] REG_ERR_INJECT    = 12'h030;
  localparam bit [11:0] REG_OCCUPANCY     = 12'h034;
  localparam bit [11:0] REG_CONFIG        = 12'h038;

  localparam bit [31:0] ID_VALUE      = 32'h4342_5201;
  localparam bit [31:0] TIMEOUT_RESET = 32'h0006_0040;
  localparam bit [31:0] INJECT_FIELDS = 32'h000F_FF00;

  localparam bit [31:0] STATUS_INIT_DONE      = 32'h01;
  localparam bit [31:0] STATUS_DIR_EMPTY      = 32'h02;
  localparam bit [31:0] STATUS_TIMEOUT        = 32'h04;
  localparam bit [31:0] STATUS_LATE           = 32'h08;
  localparam bit [31:0] STATUS_UNCORRECTABLE  = 32'h10;
  localparam bit [31:0] STATUS_HASH_REJECTED  = 32'h20;
  localparam bit [31:0] STATUS_SWEEP_REJECTED = 32'h40;
  localparam bit [31:0] STATUS_CORRECTED      = 32'h80;

  localparam int AGENTS = 16;
  localparam int TAGS   = 64;

  // cache states of a B agent
  localparam bit [1:0] CACHE_I = 2'd0;
  localparam bit [1:0] CACHE_S = 2'd1;
  localparam bit [1:0] CACHE_E = 2'd2;
  localparam bit [1:0] CACHE_M = 2'd3;

  // state of the slice in the view of A's home
  localparam bit [1:0] VIEW_I     = 2'd0;
  localparam bit [1:0] VIEW_S     = 2'd1;
  localparam bit [1:0] VIEW_OWNED = 2'd2;

  typedef struct packed {
    bit [1:0]  vc;
    bit [5:0]  op;
    bit        poison;
    bit        timeout;
    bit [5:0]  tag;
    bit [3:0]  agent;
    bit [7:0]  trk;
    bit [7:0]  txn;
    bit [45:0] addr;
  } header_t;

  // credits that the slice returns after initialization
  function automatic int a_rx_credits(int vc);
    case (vc)
      VC_REQ:  return 0;
      VC_SNP:  return 8;
      VC_RSP:  return 8;
      default: return 8;
    endcase
  endfunction

  function automatic int b_rx_credits(int vc);
    case (vc)
      VC_REQ:  return 8;
      VC_SNP:  return 4;
      VC_RSP:  return 16;
      default: return 8;
    endcase
  endfunction

  function automatic bit [263:0] header_flit(header_t h);
    bit [263:0] flit;
    flit = '0;
    flit[263:262] = h.vc;
    flit[261:256] = h.op;
    flit[45:0]    = h.addr;
    flit[55:48]   = h.txn;
    flit[63:56]   = h.trk;
    flit[67:64]   = h.agent;
    flit[77:72]   = h.tag;
    flit[80]      = h.timeout;
    flit[81]      = h.poison;
    return flit;
  endfunction

  function automatic header_t flit_header(bit [263:0] flit);
    header_t h;
    h.vc      = flit[263:262];
    h.op      = flit[261:256];
    h.addr    = flit[45:0];
    h.txn     = flit[55:48];
    h.trk     = flit[63:56];
    h.agent   = flit[67:64];
    h.tag     = flit[77:72];
    h.timeout = flit[80];
    h.poison  = flit[81];
    return h;
  endfunction

  function automatic bit spare_bits_clear(bit [263:0] flit);
    return flit[47:46] == 0 && flit[71:68] == 0 && flit[79:78] == 0 && flit[255:82] == 0;
  endfunction

  function automatic bit [263:0] data_flit(bit [5:0] tag, bit [255:0] data);
    return {2'd3, tag, data};
  endfunction

  function automatic header_t make_header(int vc, bit [5:0] op, bit [45:0] addr);
    header_t h;
    h = '0;
    h.vc   = vc[1:0];
    h.op   = op;
    h.addr = addr;
    return h;
  endfunction

  // directory placement, address bits 8:6 and 16:9 of the physical address
  function automatic bit [2:0] bank_of(bit [45:0] line, bit [1:0] hash_sel);
    bit [34:0] tag;
    bit [2:0]  hash;
    tag  = line[45:11];
    hash = 3'b000;
    case (hash_sel)
      2'd1: hash = tag[2:0];
      2'd2: hash = tag[2:0] ^ tag[5:3];
      2'd3: for (int i = 0; i < 35; i += 3) hash ^= 3'((tag >> i) & 35'h7);
      default: hash = 3'b000;
    endcase
    return line[2:0] ^ hash;
  endfunction

  function automatic bit [7:0] set_of(bit [45:0] line);
    return line[10:3];
  endfunction

  // a line for a given bank, set and tag under a given hash
  function automatic bit [45:0] line_at(bit [2:0] bank, bit [7:0] set, bit [34:0] tag, bit [1:0] hash_sel);
    bit [45:0] line;
    line = {tag, set, 3'b000};
    line[2:0] = bank ^ bank_of(line, hash_sel);
    return line;
  endfunction

  function automatic string op_name(int vc, bit [5:0] op);
    case (vc)
      VC_REQ: case (op)
        OP_RD_SHARED: return "RdShared";
        OP_RD_OWN:    return "RdOwn";
        OP_UPGRADE:   return "Upgrade";
        default:      return $sformatf("REQ.%02h", op);
      endcase
      VC_SNP: case (op)
        OP_SNP_SHARED: return "SnpShared";
        OP_SNP_INV:    return "SnpInv";
        OP_WB_REQ:     return "WbReq";
        default:       return $sformatf("SNP.%02h", op);
      endcase
      VC_RSP: case (op)
        OP_RSP_I:      return "SnpRspI";
        OP_RSP_S:      return "SnpRspS";
        OP_RSP_I_WB:   return "SnpRspIWb";
        OP_RSP_I_DATA: return "SnpRspIData";
        OP_RSP_S_DATA: return "SnpRspSData";
        OP_COMP_ACK:   return "CompAck";
        OP_GRANT:      return "Grant";
        OP_GRANT_DATA: return "GrantData";
        OP_WB_GO:      return "WbGo";
        default:       return $sformatf("RSP.%02h", op);
      endcase
      default: return $sformatf("DAT.%02h", op);
    endcase
  endfunction

  function automatic string describe(bit [263:0] flit);
    header_t h;
    h = flit_header(flit);
    if (h.vc == VC_DAT)
      return $sformatf("DAT tag %0d data %h...", h.op, flit[255:224]);
    return $sformatf("%s addr %h txn %0d trk %0d agent %0d tag %0d%s%s", op_name(h.vc, h.op), h.addr, h.txn,
                     h.trk, h.agent, h.tag, h.timeout ? " timeout" : "", h.poison ? " poison" : "");
  endfunction

  class cbr_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      bit [63:0] value;
      if (n <= 1)
        return 0;
      value = next();
      return int'(value[62:31] % 32'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [511:0] line_value();
      bit [511:0] value;
      for (int i = 0; i < 8; i++)
        value[i*64 +: 64] = next();
      return value;
    endfunction
  endclass

  typedef struct packed {
    bit [1:0]   view;
    bit [511:0] memory;
    bit [511:0] value;
    bit [31:0]  cache;
    bit [15:0]  snooped_agents;
    bit [15:0]  holders_at_snoop;
  } line_t;

  // an open snoop from A, with the slice's entry (trk) once a snoop to B has shown it
  typedef struct packed {
    bit [7:0]  txn;
    bit        invalidate;
    bit        has_trk;
    bit [7:0]  trk;
    bit [15:0] shared_answers;
  } a_snoop_t;

  // reference model and scoreboard; both partner models update it and every change is checked here
  class cbr_ref;
    line_t     lines[bit [45:0]];
    a_snoop_t  a_snoops[bit [45:0]][$];
    cbr_random random;
    longint    cycle;
    int        errors;
    string     first_error;
    bit        verbose;
    int        writes_by_b;
    int        writes_by_a;

    function new(bit [63:0] seed);
      random      = new(seed);
      errors      = 0;
      first_error = "";
      verbose     = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (first_error == "")
        first_error = message;
      if (errors <= 20)
        $display("[cycle %0d] ERROR %s", cycle, message);
    endfunction

    function void note(string message);
      if (verbose)
        $display("[cycle %0d] %s", cycle, message);
    endfunction

    // initial memory contents follow from the address, so no random draw depends on the order of first use
    function bit [511:0] initial_value(bit [45:0] line);
      bit [63:0]  mix;
      bit [511:0] value;
      mix = {18'h2A5C3, line};
      for (int i = 0; i < 8; i++) begin
        mix = mix + 64'h9E37_79B9_7F4A_7C15;
        mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
        value[i*64 +: 64] = mix ^ (mix >> 31);
      end
      return value;
    endfunction

    function void touch(bit [45:0] line);
      line_t record;
      if (lines.exists(line))
        return;
      record        = '0;
      record.memory = initial_value(line);
      record.value  = record.memory;
      lines[line]   = record;
    endfunction

    function bit [1:0] cache_state(bit [45:0] line, int agent);
      touch(line);
      return lines[line].cache[agent*2 +: 2];
    endfunction

    function bit [1:0] view(bit [45:0] line);
      touch(line);
      return lines[line].view;
    endfunction

    function bit [511:0] value(bit [45:0] line);
      touch(line);
      return lines[line].value;
    endfunction

    function bit [15:0] holders(bit [45:0] line);
      bit [15:0] result;
      touch(line);
      result = '0;
      for (int a = 0; a < AGENTS; a++)
        result[a] = lines[line].cache[a*2 +: 2] != CACHE_I;
      return result;
    endfunction

    function bit [15:0] owners(bit [45:0] line);
      bit [15:0] result;
      touch(line);
      result = '0;
      for (int a = 0; a < AGENTS; a++)
        result[a] = lines[line].cache[a*2 +: 2] >= CACHE_E;
      return result;
    endfunction

    // single writer over A and B
    function void check_line(bit [45:0] line, string where);
      bit [15:0] holding;
      bit [15:0] owning;
      holding = holders(line);
      owning  = owners(line);
      if ($countones(owning) > 1)
        fail($sformatf("%s: line %h has owners %b in B", where, line, owning));
      else if (owning != 0 && holding != owning)
        fail($sformatf("%s: line %h owned by B agents %b while agents %b hold copies", where, line, owning, holding));
      if (holding != 0 && lines[line].view == VIEW_I)
        fail($sformatf("%s: B agents %b hold line %h that A's home counts as invalid in the slice", where, holding,
                       line));
      if (owning != 0 && lines[line].view != VIEW_OWNED)
        fail($sformatf("%s: B agent %b owns line %h that the slice holds only shared in A's view", where, owning,
                       line));
    endfunction

    function void set_cache(bit [45:0] line, int agent, bit [1:0] state, string where);
      touch(line);
      lines[line].cache[agent*2 +: 2] = state;
      check_line(line, where);
    endfunction

    function void set_view(bit [45:0] line, bit [1:0] state, string where);
      touch(line);
      lines[line].view = state;
      check_line(line, where);
    endfunction

    function void check_value(bit [45:0] line, bit [511:0] data, string where);
      touch(line);
      if (data != lines[line].value)
        fail($sformatf("%s: line %h carries %h..., the last value written is %h...", where, line, data[511:448],
                       lines[line].value[511:448]));
    endfunction

    function void check_memory(bit [45:0] line, string where);
      touch(line);
      if (lines[line].memory != lines[line].value)
        fail($sformatf("%s: A's memory of line %h is stale (%h..., last written %h...)", where, line,
                       lines[line].memory[511:448], lines[line].value[511:448]));
    endfunction

    function void write_memory(bit [45:0] line, bit [511:0] data);
      touch(line);
      lines[line].memory = data;
    endfunction

    function bit [511:0] memory(bit [45:0] line);
      touch(line);
      return lines[line].memory;
    endfunction

    // silent E to M store by the owning agent
    function void write_by_b(bit [45:0] line, int agent);
      touch(line);
      if (lines[line].cache[agent*2 +: 2] < CACHE_E) begin
        fail($sformatf("model: agent %0d stores to line %h that it does not own", agent, line));
        return;
      end
      lines[line].cache[agent*2 +: 2] = CACHE_M;
      lines[line].value = random.line_value();
      writes_by_b++;
    endfunction

    // store by another requester of A, once the slice has given the line up
    function void write_by_a(bit [45:0] line);
      touch(line);
      if (holders(line) != 0 || lines[line].view != VIEW_I) begin
        fail($sformatf("model: A-side store to line %h while the slice or B still holds it", line));
        return;
      end
      lines[line].value  = random.line_value();
      lines[line].memory = lines[line].value;
      writes_by_a++;
    endfunction

    // answers of B agents during the snoops from A, oldest first
    function void a_snoop_start(bit [45:0] line, bit invalidate, bit [7:0] txn);
      a_snoop_t snoop;
      touch(line);
      snoop                        = '0;
      snoop.txn                    = txn;
      snoop.invalidate             = invalidate;
      a_snoops[line].push_back(snoop);
      lines[line].snooped_agents   = '0;
      lines[line].holders_at_snoop = holders(line);
    endfunction

    function bit a_snooping(bit [45:0] line);
      if (!a_snoops.exists(line))
        return 0;
      return a_snoops[line].size() != 0;
    endfunction

    function int a_snoop_index(bit [45:0] line, bit [7:0] txn);
      if (!a_snoops.exists(line))
        return -1;
      foreach (a_snoops[line][i])
        if (a_snoops[line][i].txn == txn)
          return i;
      return -1;
    endfunction

    function void a_snoop_end(bit [45:0] line, bit [7:0] txn);
      int index;
      index = a_snoop_index(line, txn);
      if (index >= 0)
        a_snoops[line].delete(index);
      if (a_snoops.exists(line) && a_snoops[line].size() == 0)
        a_snoops.delete(line);
    endfunction

    // the open snoop of that kind which a snoop to B serves, found by trk or else given to the oldest without one
    function int a_snoop_of(bit [45:0] line, bit invalidate, bit [7:0] trk);
      int first;
      if (!a_snoops.exists(line))
        return -1;
      first = -1;
      foreach (a_snoops[line][i])
        if (a_snoops[line][i].invalidate == invalidate) begin
          if (a_snoops[line][i].has_trk && a_snoops[line][i].trk == trk)
            return i;
          if (first < 0)
            first = i;
        end
      foreach (a_snoops[line][i])
        if (a_snoops[line][i].invalidate == invalidate && !a_snoops[line][i].has_trk) begin
          a_snoops[line][i].has_trk = 1;
          a_snoops[line][i].trk     = trk;
          return i;
        end
      return first;
    endfunction

    function void b_snooped(bit [45:0] line, int agent, bit invalidate, bit [7:0] trk);
      touch(line);
      if (!invalidate && !a_snooping(line))
        fail($sformatf("slice sent SnpShared for line %h to agent %0d with no snoop from A for it", line, agent));
      else if (!invalidate && a_snoop_of(line, 0, trk) < 0)
        fail($sformatf("slice sent SnpShared for line %h to agent %0d while A's snoop is SnpInv", line, agent));
      if (a_snoop_of(line, invalidate, trk) >= 0)
        lines[line].snooped_agents[agent] = 1;
    endfunction

    function void b_answered(bit [45:0] line, int agent, bit [5:0] op, bit [7:0] trk);
      int index;
      touch(line);
      if (!a_snooping(line) || (op != OP_RSP_S && op != OP_RSP_S_DATA))
        return;
      index = 0;
      foreach (a_snoops[line][i])
        if (a_snoops[line][i].has_trk && a_snoops[line][i].trk == trk) begin
          index = i;
          break;
        end
      a_snoops[line][index].shared_answers[agent] = 1;
    endfunction

    function bit [15:0] shared_answers(bit [45:0] line, bit [7:0] txn);
      int index;
      index = a_snoop_index(line, txn);
      if (index < 0)
        return '0;
      return a_snoops[line][index].shared_answers;
    endfunction

    function bit [15:0] snooped_agents(bit [45:0] line);
      touch(line);
      return lines[line].snooped_agents;
    endfunction

    function bit [15:0] holders_at_snoop(bit [45:0] line);
      touch(line);
      return lines[line].holders_at_snoop;
    endfunction

    // a core reset loses every line that B holds; memory keeps the last value written back
    function void core_reset();
      foreach (lines[line]) begin
        lines[line].view  = VIEW_I;
        lines[line].cache = '0;
        lines[line].value = lines[line].memory;
      end
      a_snoops.delete();
    endfunction

    function int count_held();
      int count;
      count = 0;
      foreach (lines[line])
        if (lines[line].cache != 0)
          count++;
      return count;
    endfunction
  endclass

endpackage
