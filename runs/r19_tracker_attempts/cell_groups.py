"""Group the tracker's cells of a unit netlist by the entry field they serve.

python3 cell_groups.py NETLIST_A ENTRIES_A NETLIST_B ENTRIES_B prints the cells of
each group in both netlists and the growth an entry between them. A flip-flop
belongs to its field, and so does an inverter on its output. A gate whose fan-out
reaches registers of one entry only belongs to that entry's group of the first
field (in the order of LOGIC_GROUPS) that it reaches; other gates are grouped by
whether their fan-in comes from one entry or several.
"""
import collections
import re
import sys

MODULE = 'cbr_tracker'
OUTPUT_PINS = {'Y', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L'}
FIELD_GROUPS = [
    ('address match', {'addr', 'bank'}),
    ('timer', {'deadline', 'timer_on', 'ack_expired', 'timed_out', 'u_timer_gate'}),
    ('wait indices and slots', {'pred', 'block', 'pred_valid', 'block_valid', 'evict_hold', 'evict_hold_index',
                                'wb_hold', 'wb_hold_index', 'wb_seen', 'iwb', 'filled', 'slot_ba', 'slot_ab',
                                'slot_ba_valid', 'slot_ab_valid', 'got_wbgo', 'grant_data', 'u_link_gate',
                                'u_block_gate', 'u_evict_gate', 'u_hold_gate', 'u_slot_ab_gate', 'u_slot_ba_gate'}),
    ('merge rows', {'pending', 'dropped', 'pending_none', 'pending_single', 'dropped_none',
                    'u_merge_gate', 'u_drop_gate'}),
    ('record row', {'txn', 'tag', 'agent', 'op', 'is_req', 'u_record_gate'}),
]
# gates are grouped by the registers that they feed, so the row write of the address
# counts with the record row and the comparators with the match
LOGIC_GROUPS = [('address match', {'match_a_q', 'match_b_q', 'reserve_b_q', 'reserve_r_q'})] + FIELD_GROUPS[1:4] + [
    ('record row', FIELD_GROUPS[4][1] | {'addr', 'bank'})]
ENTRY_NAME = re.compile(r'g_entry\[(\d+)\]\.(\w+)')
ENTRY_VECTOR = re.compile(r'^\\?(match_a_q|match_b_q|reserve_b_q|reserve_r_q)\[(\d+)\]')


def field_group(field):
    for group, fields in FIELD_GROUPS:
        if field in fields:
            return group
    return 'state and flags'


def groups(path):
    text = open(path).read()
    body = re.search(r'^module %s\(.*?^endmodule' % MODULE, text, re.S | re.M).group(0)
    cells, driver, loads = [], {}, collections.defaultdict(list)
    for match in re.finditer(r'^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);', body, re.S | re.M):
        kind, name, pins = match.groups()
        if kind in ('input', 'output', 'wire', 'assign'):
            continue
        ins, outs = [], []
        for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', pins):
            if net.strip():
                (outs if pin in OUTPUT_PINS else ins).append(net.strip())
        index = len(cells)
        cells.append((kind, name, ins, outs))
        for net in outs:
            driver[net] = index
        for net in ins:
            loads[net].append(index)

    def sequential(cell):
        return cell[0].startswith(('DFF', 'ICG'))

    def entry_of(cell):
        found = ENTRY_NAME.search(cell[1])
        if found:
            return int(found.group(1)), found.group(2)
        found = ENTRY_VECTOR.match(cell[1])
        if found:
            return int(found.group(2)), found.group(1)
        return None

    sys.setrecursionlimit(1000000)
    fanin, fanout, labels = {}, {}, {}

    def cone_in(i):
        if i in fanin:
            return fanin[i]
        fanin[i] = 0
        entries = 0
        for net in cells[i][2]:
            d = driver.get(net)
            if d is None:
                continue
            if sequential(cells[d]):
                owner = entry_of(cells[d])
                if owner and 'g_entry' in cells[d][1]:
                    entries |= 1 << owner[0]
            else:
                entries |= cone_in(d)
        fanin[i] = entries
        return entries

    def cone_out(i):
        if i in fanout:
            return fanout[i], labels[i]
        fanout[i], labels[i] = 0, frozenset()
        entries, names = 0, set()
        for net in cells[i][3]:
            for j in loads.get(net, []):
                if sequential(cells[j]):
                    owner = entry_of(cells[j])
                    if owner:
                        entries |= 1 << owner[0]
                        names.add(owner[1])
                    else:
                        names.add('shared')
                else:
                    more, more_names = cone_out(j)
                    entries |= more
                    names |= more_names
        fanout[i], labels[i] = entries, frozenset(names)
        return entries, labels[i]

    count = collections.Counter()
    for i, cell in enumerate(cells):
        if cell[0].startswith('DFF'):
            owner = entry_of(cell)
            shared = not owner or 'g_entry' not in cell[1]
            count['shared flip-flops' if shared else 'flip-flops: ' + field_group(owner[1])] += 1
            continue
        if cell[0].startswith('ICG'):
            count['clock gates' if 'g_entry' in cell[1] else 'shared'] += 1
            continue
        if cell[0].startswith('INV') and cell[2]:
            d = driver.get(cell[2][0])
            if d is not None and cells[d][0].startswith('DFF'):
                owner = entry_of(cells[d])
                shared = not owner or 'g_entry' not in cells[d][1]
                count['shared flip-flops' if shared else 'flip-flops: ' + field_group(owner[1])] += 1
                continue
        entries_in = cone_in(i)
        entries_out, names = cone_out(i)
        one_entry_out = bin(entries_out).count('1') == 1 and 'shared' not in names
        many_in = bin(entries_in).count('1') >= 2
        if one_entry_out:
            for group, fields in LOGIC_GROUPS:
                if names & fields:
                    count['logic: ' + group] += 1
                    break
            else:
                count['logic: state and flags'] += 1
        elif entries_out == 0:
            count['read multiplexers and shared choice' if many_in else 'shared'] += 1
        elif many_in:
            count['logic across entries (links, merge, arbiters)'] += 1
        elif entries_in:
            count['entry outputs to other entries'] += 1
        else:
            count['shared'] += 1
    return count


first, first_entries, second, second_entries = sys.argv[1], int(sys.argv[2]), sys.argv[3], int(sys.argv[4])
a, b = groups(first), groups(second)
span = second_entries - first_entries
rows = sorted(set(a) | set(b), key=lambda k: -(b[k] - a[k]))
for key in rows + ['total']:
    x = sum(a.values()) if key == 'total' else a[key]
    y = sum(b.values()) if key == 'total' else b[key]
    print('%-48s %8d %8d %8.1f' % (key, x, y, (y - x) / span))
