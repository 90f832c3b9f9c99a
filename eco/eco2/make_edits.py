"""Write ECO 2's netlist edits for a grade's ECO 1 routed database, as calls of flow/eco1_edit.tcl.

usage: make_edits.py POINTS.json REGISTERS.tsv LOGIC_DIR OUT.tcl

POINTS.json is eco/eco2/find_points.py's answer for the grade's ECO 1 netlist, REGISTERS.tsv the
patched synthesis's register record (the names of the new flops), LOGIC_DIR the synthesized modules
of eco/eco2/logic.sv. The edits: the new flops beside their neighbours, the modules' cells, the
nets and flop inputs that the modules take over, and small gates where an entry's ready term has
no net of its own.
"""
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
from netsim import read_netlist  # noqa: E402

SCAN_FLOP = 'SDFHx1_ASAP7_75t_R'
INVERTER = 'INVx1_ASAP7_75t_R'
AND2 = 'AND2x2_ASAP7_75t_R'
XOR2 = 'XOR2xp5_ASAP7_75t_R'
XNOR2 = 'XNOR2xp5_ASAP7_75t_R'
ENTRIES = 32
SUBCHANNELS = ('u_sc0', 'u_sc1')


def main():
    points_path, registers_path, logic_dir, out = sys.argv[1:5]
    data = json.load(open(points_path))
    points, flops = data['points'], data['flops']
    names = {}
    for line in open(registers_path):
        if line.startswith('#'):
            continue
        fields = line.rstrip('\n').split('\t')
        names[fields[0]] = fields[2]

    lines = []
    emit = lines.append
    count = {'inverters': 0, 'gates': 0}

    def tcl(name):
        return '{' + name + '}'

    sources = {}

    def source_net(point):
        """a net with the point's value, through an inverter where it exists inverted only; each
        point is looked up once"""
        if point in sources:
            return sources[point]
        entry = points[point]
        if entry['nets']:
            emit(f'set src_{point} [eco_pick {{{" ".join(tcl(n) for n in entry["nets"])}}}]')
            sources[point] = f'$src_{point}'
            return sources[point]
        if not entry['inverted']:
            raise SystemExit(f'make_edits: no net for {point}')
        emit(f'set net [eco_pick {{{" ".join(tcl(n) for n in entry["inverted"])}}}]')
        emit(f'eco_cell eco2_inv_{point} {INVERTER} A $net Y eco2_{point}')
        count['inverters'] += 1
        sources[point] = f'eco2_{point}'
        return sources[point]

    def flop_qn(key):
        emit(f'set net [eco_flop_output {tcl(flops[key])}]')
        return '$net'

    connections = {}

    def bind(module, port, net):
        if net.startswith('$'):
            variable = f'b{len(lines)}'
            emit(f'set {variable} {net}')
            net = f'${variable}'
        connections.setdefault(module, {})[port] = net

    def takeover(point, module, port_old, port_new):
        entry = points[point]
        if not entry['nets'] and not entry['inverted']:
            raise SystemExit(f'make_edits: no net for {point}')
        everything = set(entry['nets']) | set(entry['inverted'])
        emit(f'set roots [eco_roots {{{" ".join(tcl(n) for n in sorted(everything))}}}]')
        emit(f'set old_{point} [eco_takeover {point} $roots {{{" ".join(tcl(n) for n in entry["nets"])}}} {INVERTER} {1 if port_old else 0}]')
        if port_old:
            bind(module, port_old, f'$old_{point}')
        bind(module, port_new, f'eco2_{point}_new')

    # new flops: RTL name, neighbour (clock leaf, scan enable and place), key
    new_flops = []
    for sc in SUBCHANNELS:
        miss = f'{sc}.u_miss'
        for b in range(5):
            new_flops.append((f'{miss}.pointer[{b}]', flops[f'{sc}_candidate_entry{b}'], f'{sc}_pointer{b}'))
        new_flops.append((f'{miss}.nearer_lane', flops[f'{sc}_candidate_entry0'], f'{sc}_nearer'))
    emit('# new flops, each on its neighbour\'s clock leaf')
    for rtl, neighbour, key in new_flops:
        if rtl not in names:
            raise SystemExit(f'make_edits: the patched synthesis has no register {rtl}')
        emit(f'eco_flop {tcl(names[rtl])} {SCAN_FLOP} {tcl(neighbour)} mc_clk eco2_{key}_d eco2_{key}_qn')

    def qn(key):
        return f'eco2_{key}_qn'

    emit('# shared nets')
    rst_n = source_net('mc_rst_n')
    emit(f'set mc_rst_n {rst_n}')

    for sc in SUBCHANNELS:
        emit(f'# {sc}: fill order')
        emit(f'eco_ref {tcl(flops[f"{sc}_candidate_entry0"])}')
        m = f'eco2_order:{sc}'
        bind(m, 'rst_n', '$mc_rst_n')
        for k in range(ENTRIES):
            for y in range(2):
                point = f'{sc}_ready{k}_{y}'
                if points[point]['nets'] or points[point]['inverted']:
                    bind(m, f'ready{y}[{k}]', source_net(point))
                    continue
                fillable = source_net(f'{sc}_fillable{k}')
                emit(f'set p_fillable {fillable}')
                row0 = flop_qn(f'{sc}_row0_{k}')
                emit(f'set p_row0 {row0}')
                row1 = flop_qn(f'{sc}_row1_{k}')
                emit(f'set p_row1 {row1}')
                macro = f'eco2_{sc}_macro{k}_{y}'
                emit(f'eco_cell eco2_{sc}_macro{k}_{y}_gate {XOR2 if y else XNOR2} A $p_row0 B $p_row1 Y {macro}')
                emit(f'eco_cell eco2_{sc}_ready{k}_{y}_gate {AND2} A $p_fillable B {macro} Y eco2_{sc}_ready{k}_{y}')
                count['gates'] += 2
                bind(m, f'ready{y}[{k}]', f'eco2_{sc}_ready{k}_{y}')
        for y in range(2):
            for b in range(5):
                key = f'{sc}_candidate_entry{5 * y + b}'
                emit(f'set p_old [eco_take_input {tcl(flops[key])} D eco2_{key}_dnew]')
                bind(m, f'low{y}[{b}]', '$p_old')
                bind(m, f'index{y}_d[{b}]', f'eco2_{key}_dnew')
                bind(m, f'candidate_entry_qn[{5 * y + b}]', flop_qn(key))
            bind(m, f'candidate_valid_qn[{y}]', flop_qn(f'{sc}_candidate_valid[{y}]'))
        for b in range(5):
            bind(m, f'pointer_qn[{b}]', qn(f'{sc}_pointer{b}'))
            bind(m, f'pointer_d[{b}]', f'eco2_{sc}_pointer{b}_d')
        bind(m, 'nearer_qn', qn(f'{sc}_nearer'))
        bind(m, 'nearer_d', f'eco2_{sc}_nearer_d')
        bind(m, 'read_cycle_qn', flop_qn(f'{sc}_intake_read_cycle'))
        bind(m, 'fill_hold_qn', flop_qn(f'{sc}_fill_hold'))
        bind(m, 'held_qn', flop_qn(f'{sc}_intake_held'))
        for b in range(2):
            bind(m, f'issue_row_qn[{b}]', flop_qn(f'{sc}_intake_issue_row[{b}]'))
        takeover(f'{sc}_use_lane0', m, 'use_lane0', 'fill_first')
        takeover(f'{sc}_use_lane1', m, 'use_lane1_old', 'use_lane1_new')

        emit(f'# {sc}: fills at the threshold')
        emit(f'eco_ref {tcl(flops[f"{sc}_fill_request"])}')
        m = f'eco2_fill_go:{sc}'
        for y in range(2):
            bind(m, f'select[{y}]', source_net(f'{sc}_evict_select{y}'))
            bind(m, f'check_valid_qn[{y}]', flop_qn(f'{sc}_check_valid{y}'))
            bind(m, f'stage_fill_qn[{y}]', flop_qn(f'{sc}_stage_fill{y}'))
        bind(m, 'fill_request_qn', flop_qn(f'{sc}_fill_request'))
        bind(m, 'settled', f'eco2_{sc}_settled')
        takeover(f'{sc}_fill_queue', m, 'queue_old', 'queue_new')
        for y in range(2):
            takeover(f'{sc}_fill_go{y}', m, None, f'fill_go[{y}]')
            takeover(f'{sc}_writeback{y}', m, f'writeback_old[{y}]', f'writeback_new[{y}]')
            takeover(f'{sc}_request_push{y}', m, f'push_old[{y}]', f'push_new[{y}]')
        takeover(f'{sc}_fill_done', m, None, 'fill_done')

        emit(f'# {sc}: fill room once the throttle has settled, which also ends the holds')
        emit(f'eco_ref {tcl(flops[f"{sc}_throttle"])}')
        m = f'eco2_room:{sc}'
        for b in range(4):
            bind(m, f'stored_count_qn[{b}]', flop_qn(f'{sc}_stored_count{b}'))
            bind(m, f'owed_qn[{b}]', flop_qn(f'{sc}_owed{b}'))
        bind(m, 'trr_valid_qn', flop_qn(f'{sc}_trr_valid'))
        bind(m, 'blind_qn', flop_qn(f'{sc}_blind'))
        bind(m, 'held_qn', flop_qn(f'{sc}_intake_held'))
        bind(m, 'reserved_qn', flop_qn(f'{sc}_intake_reserved'))
        for b in (1, 2, 3):
            bind(m, f'stage_act_qn[{b}]', flop_qn(f'{sc}_stage_act{b}'))
            bind(m, f'stage_reserved_qn[{b}]', flop_qn(f'{sc}_stage_reserved{b}'))
        bind(m, 'throttle_qn', flop_qn(f'{sc}_throttle'))
        bind(m, 'throttle_previous_qn', flop_qn(f'{sc}_intake_throttle_previous'))
        bind(m, 'throttle_earlier_qn', flop_qn(f'{sc}_intake_throttle_earlier'))
        bind(m, 'settled', f'eco2_{sc}_settled')
        bind(m, 'write_room', source_net(f'{sc}_write_room'))
        bind(m, 'keep_held', f'eco2_{sc}_keep_held')
        for k in range(ENTRIES):
            key = f'{sc}_held{k}'
            emit(f'set p_old [eco_take_input {tcl(flops[key])} D eco2_{key}_dnew]')
            emit(f'eco_cell eco2_{key}_gate {AND2} A $p_old B eco2_{sc}_keep_held Y eco2_{key}_dnew')
            count['gates'] += 1

    # the modules' cells
    cells = 0
    for module, ports in connections.items():
        top, _, tag = module.partition(':')
        prefix = f'eco2_{tag}_{top.replace("eco2_", "")}' if tag else top
        inputs, outputs, insts, assigns = read_netlist(f'{logic_dir}/{top}.v')
        for port in inputs + outputs:
            if port not in ports:
                raise SystemExit(f'make_edits: {module} port {port} is not bound')
        emit(f'# {module}: {len(insts)} cells')

        def net_of(name):
            if name in ports:
                return ports[name]
            return tcl(f'{prefix}_{name}')
        for a, b in assigns:
            raise SystemExit(f'make_edits: {module} has an assign {a} = {b}; synthesize it without')
        for cell, inst, pins in insts:
            conns = ' '.join(f'{pin} {net_of(net)}' for pin, net in sorted(pins.items()))
            emit(f'eco_cell {tcl(prefix + "_" + re.sub(r"[^A-Za-z0-9_]", "_", inst))} {cell} {conns}')
            cells += 1

    emit('eco_remove_dead')
    emit(f'# {len(new_flops)} flops, {cells} logic cells, {count["gates"]} ready and hold gates, {count["inverters"]} inverters')
    with open(out, 'w') as f:
        f.write('# generated by eco/eco2/make_edits.py from the grade\'s points and ECO logic; do not edit\n')
        f.write('\n'.join(lines) + '\n')
    print(f'make_edits: {len(new_flops)} flops, {cells} logic cells, {count["gates"]} ready and hold gates, {count["inverters"]} inverters')


if __name__ == '__main__':
    main()
