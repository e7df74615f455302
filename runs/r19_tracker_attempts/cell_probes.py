"""Write copies of the RTL with one tracker function removed, for counting its cells.

python3 cell_probes.py RTL_DIR OUT_DIR writes OUT_DIR/PROBE/ for every probe below.
A probe is not a working design: it ties the function off, so that synthesis drops
its logic and whatever only it fed.
"""
import os
import shutil
import sys


def statement(text, head, new):
    start = text.index(head)
    end = text.index(';', start)
    return text[:start] + new + text[end + 1:]


def replace(text, old, new):
    assert old in text, old
    return text.replace(old, new)


PROBES = {
    'timer': lambda t: statement(statement(t,
        '    assign expire         =', "    assign expire         = 1'b0;"),
        '    assign timer_start =', "    assign timer_start = 1'b0;"),
    'block': lambda t: statement(t,
        '    assign block_free =', '    assign block_free = block_valid && free1_valid;'),
    'pred': lambda t: statement(statement(t,
        '    assign rel_free   =', '    assign rel_free   = pred_valid && free1_valid;'),
        '    assign pred_live  =', '    assign pred_live  = pred_valid && !free0_seen;'),
    'holds': lambda t: statement(statement(t,
        '    assign evict_free =', '    assign evict_free = evict_hold && wb_free_valid;'),
        '    assign hold_free =', '    assign hold_free = wb_hold && wb_free_valid;'),
    'fills': lambda t: replace(replace(t,
        '(ab_fill_slot == slot_ab)', "1'b1"),
        '(ba_fill_slot == slot_ba)', "1'b1"),
    'record': lambda t: replace(t,
        '    always_ff @(posedge record_clk) begin\n      if (alloc_a[e]) begin',
        "    always_ff @(posedge record_clk) begin\n      if (1'b1) begin"),
    'answer': lambda t: statement(statement(statement(t,
        '    assign e_agent_pending[e] =', '    assign e_agent_pending[e] = pending[0];'),
        '    assign e_rest_none[e]     =', '    assign e_rest_none[e]     = pending[1];'),
        '    assign e_compack_ok[e]    =', '    assign e_compack_ok[e]    = ack_wait;'),
    'action': lambda t: replace(t,
        "      action_request[e] = e_action_valid[e] && action_ready[e_action[e]] && !grant_vec[e];\n"
        "      action_upper[e]   = 7'(e) > last_index;",
        "      action_request[e] = e_action_valid[e] && action_ready[0];\n"
        "      action_upper[e]   = 1'b0;"),
    'results': lambda t: statement(t,
        '    assign result_sel =',
        "    assign result_sel = {2'b00, result_hit[0][e] | result_hit[1][e] | result_hit[2][e]};"),
}

rtl_dir, out_dir = sys.argv[1], sys.argv[2]
source = open(os.path.join(rtl_dir, 'cbr_tracker.sv')).read()
for name, probe in PROBES.items():
    folder = os.path.join(out_dir, name)
    if os.path.exists(folder):
        shutil.rmtree(folder)
    shutil.copytree(rtl_dir, folder)
    with open(os.path.join(folder, 'cbr_tracker.sv'), 'w') as out:
        out.write(probe(source))
