"""Write ECO 1's netlist edits for a grade's routed database, as calls of flow/eco1_edit.tcl.

usage: make_edits.py POINTS.json REGISTERS.tsv LOGIC_DIR OUT.tcl

POINTS.json is eco/find_points.py's answer for the grade's base netlist, REGISTERS.tsv the patched
synthesis's register record (the names of the new flops), LOGIC_DIR the synthesized modules of
eco/eco1_logic.sv. The edits: the new flops beside their neighbours, the logic modules' cells,
the base nets and flop inputs that the modules take over, and inverters where a point exists in
the other polarity only.
"""
import json
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from netsim import read_netlist  # noqa: E402

SCAN_FLOP = 'SDFHx1_ASAP7_75t_R'
INVERTER = 'INVx1_ASAP7_75t_R'


def main():
    points_path, registers_path, logic_dir, out = sys.argv[1:5]
    data = json.load(open(points_path))
    points, flops, d_nets = data['points'], data['flops'], data['d_nets']
    names = {}
    for line in open(registers_path):
        if line.startswith('#'):
            continue
        fields = line.rstrip('\n').split('\t')
        names[fields[0]] = fields[2]

    lines = []
    emit = lines.append
    count = {'inverters': 0}

    def tcl(name):
        return '{' + name + '}'

    def source_net(point, polarity=True):
        """a net with the point's value (or its complement where polarity is False)"""
        entry = points[point]
        same = entry['nets'] if polarity else entry['inverted']
        other = entry['inverted'] if polarity else entry['nets']
        local = [n for n in same if '[' not in n and not n.startswith(('hwdata', 'haddr', 'hwrite'))] or same
        if local:
            emit(f'set net [eco_pick {{{" ".join(tcl(n) for n in local)}}}]')
            return '$net', True
        if not other:
            raise SystemExit(f'make_edits: no net for {point}')
        local = [n for n in other if '[' not in n] or other
        inverted = f'eco1_{point}_{"n" if polarity else "p"}'
        emit(f'set net [eco_pick {{{" ".join(tcl(n) for n in local)}}}]')
        emit(f'eco_cell eco1_inv_{point}{"" if polarity else "_n"} {INVERTER} A $net Y {tcl(inverted)}')
        count['inverters'] += 1
        return tcl(inverted), False

    # new flops: name, neighbour (clock leaf, scan enable and place), clock domain
    new_flops = []
    for b in range(10):
        new_flops.append((f'u_regs.hold_cycles[{b}]', flops[f'regs_neighbour{b}'], 'hclk', f'hold_cycles{b}'))
        new_flops.append((f'u_cdc.held_hold_cycles[{b}]', flops[f'held_neighbour{b}'], 'hclk', f'held{b}'))
        new_flops.append((f'u_cdc.pending_hold_cycles[{b}]', flops[f'pending_neighbour{b}'], 'mc_clk', f'pending{b}'))
        new_flops.append((f'u_window.hold_cycles[{b}]', flops[f'window_neighbour{b}'], 'mc_clk', f'window{b}'))
    for sc in ('u_sc0', 'u_sc1'):
        new_flops.append((f'{sc}.u_mitig.hold_count[9]', flops[f'{sc}_count8'], 'mc_clk', f'{sc}_count9'))
    emit('# new flops, each on its neighbour\'s clock leaf')
    for rtl, neighbour, clock, key in new_flops:
        inst = names[rtl]
        emit(f'eco_flop {tcl(inst)} {SCAN_FLOP} {tcl(neighbour)} {clock} eco1_{key}_d eco1_{key}_qn')

    def qn(key):
        return f'eco1_{key}_qn'

    # existing flops' outputs
    def flop_qn(key):
        emit(f'set net [eco_flop_output {tcl(flops[key])}]')
        return '$net'

    connections = {}

    def bind(module, port, net):
        connections.setdefault(module, {})[port] = net

    # takeovers: the root nets of a point get the module's output, their old drivers feed its input
    def takeover(point, module, port_old, port_new):
        entry = points[point]
        everything = set(entry['nets']) | set(entry['inverted'])
        emit(f'set roots [eco_roots {{{" ".join(tcl(n) for n in sorted(everything))}}}]')
        emit(f'set old_{point} [eco_takeover {point} $roots {{{" ".join(tcl(n) for n in entry["nets"])}}} {INVERTER} {1 if port_old else 0}]')
        if port_old:
            bind(module, port_old, f'$old_{point}')
        bind(module, port_new, f'eco1_{point}_new')

    emit('# register file')
    emit(f'eco_ref {tcl(flops["hreadyout"])}')
    m = 'eco1_register_file'
    net, _ = source_net('h_rst_n')
    emit(f'set h_rst_n {net}')
    bind(m, 'rst_n', '$h_rst_n')
    for port, point in (('accept', 'accept'), ('address_ok', 'address_ok'), ('hwrite', 'hwrite'),
                        ('readback_load', 'readback_load'), ('write_checked', 'write_checked')):
        net, _ = source_net(point)
        emit(f'set p_{port} {net}')
        bind(m, port, f'$p_{port}')
    for b in range(2, 8):
        net, _ = source_net(f'haddr{b}')
        emit(f'set p_haddr{b} {net}')
        bind(m, f'haddr[{b}]', f'$p_haddr{b}')
    for b in range(10):
        net, _ = source_net(f'hwdata{b}')
        emit(f'set p_hwdata{b} {net}')
        bind(m, f'hwdata[{b}]', f'$p_hwdata{b}')
    if 'cycles_legal' in points:
        net, _ = source_net('cycles_legal')
        emit(f'set p_cycles_legal {net}')
        bind(m, 'cycles_legal', '$p_cycles_legal')
    else:
        m = 'eco1_register_file_wide'
        connections['eco1_register_file_wide'] = connections.pop('eco1_register_file')
        for b in range(10, 32):
            emit(f'set p_hwdata{b} [eco_buffered {tcl(f"hwdata[{b}]")}]')
            bind(m, f'hwdata_high[{b - 10}]', f'$p_hwdata{b}')
    for port, key in (('hreadyout_qn', 'hreadyout'), ('register_valid_qn', 'register_valid')):
        emit(f'set p_{port} [eco_flop_output {tcl(flops[key])}]')
        bind(m, port, f'$p_{port}')
    for b in range(4):
        emit(f'set p_state_qn{b} [eco_flop_output {tcl(flops[f"state_q{b}"])}]')
        bind(m, f'state_qn[{b}]', f'$p_state_qn{b}')
    for b in range(3):
        emit(f'set p_kind_qn{b} [eco_flop_output {tcl(flops[f"kind{b}"])}]')
        bind(m, f'kind_qn[{b}]', f'$p_kind_qn{b}')
    for b in range(5):
        emit(f'set p_word_qn{b} [eco_flop_output {tcl(flops[f"word{b}"])}]')
        bind(m, f'word_qn[{b}]', f'$p_word_qn{b}')
    for b in range(10):
        bind(m, f'hold_cycles_qn[{b}]', qn(f'hold_cycles{b}'))
        bind(m, f'pending_hold_cycles_qn[{b}]', qn(f'pending{b}'))
        bind(m, f'hold_cycles_d[{b}]', f'eco1_hold_cycles{b}_d')
        bind(m, f'held_hold_cycles_d[{b}]', f'eco1_held{b}_d')
    takeover('bus_kind0', m, 'bus_kind0', 'bus_kind0_new')
    takeover('bus_kind2', m, 'bus_kind2', 'bus_kind2_new')
    takeover('data_legal', m, 'data_legal', 'data_legal_new')

    # flop inputs taken over: the old input feeds the module, the module drives the flop
    overrides = [(f'state_d[{b}]', f'state_d_new[{b}]', f'state{b}') for b in range(3)]
    overrides += [('hreadyout_d', 'hreadyout_d_new', 'hreadyout'), ('hresp_d', 'hresp_d_new', 'hresp')]
    overrides += [(f'hrdata_d[{b}]', f'hrdata_d_new[{b}]', f'hrdata{b}') for b in range(10)]
    for port_old, port_new, key in overrides:
        emit(f'set p_old [eco_take_input {tcl(flops[key])} D eco1_{key}_dnew]')
        emit(f'set p_{key}_old $p_old')
        bind(m, port_old, f'$p_{key}_old')
        bind(m, port_new, f'eco1_{key}_dnew')

    emit('# configuration crossing and live value')
    emit(f'eco_ref {tcl(flops["window_neighbour8"])}')
    m = 'eco1_core'
    net, _ = source_net('mc_rst_n')
    emit(f'set mc_rst_n {net}')
    bind(m, 'rst_n', '$mc_rst_n')
    for b in range(10):
        bind(m, f'held_hold_cycles_qn[{b}]', qn(f'held{b}'))
        bind(m, f'pending_hold_cycles_qn[{b}]', qn(f'pending{b}'))
        bind(m, f'pending_hold_cycles_d[{b}]', f'eco1_pending{b}_d')
        bind(m, f'hold_cycles_d[{b}]', f'eco1_window{b}_d')

    emit('# hold timers')
    for sc in ('u_sc0', 'u_sc1'):
        m = f'eco1_timer:{sc}'
        emit(f'eco_ref {tcl(flops[f"{sc}_count8"])}')
        for b in range(10):
            bind(m, f'hold_cycles_qn[{b}]', qn(f'window{b}'))
        for b in range(9):
            emit(f'set p_{sc}_count{b} [eco_flop_output {tcl(flops[f"{sc}_count{b}"])}]')
            bind(m, f'hold_count_qn[{b}]', f'$p_{sc}_count{b}')
        bind(m, 'hold_count_qn[9]', qn(f'{sc}_count9'))
        net, _ = source_net(f'{sc}_count_run')
        emit(f'set p_{sc}_run {net}')
        bind(m, 'count_run', f'$p_{sc}_run')
        bind(m, 'hold_count9_d', f'eco1_{sc}_count9_d')
        for b in range(9):
            emit(f'set p_{sc}_count{b}_old [eco_take_input {tcl(flops[f"{sc}_count{b}"])} D eco1_{sc}_count{b}_dnew]')
            bind(m, f'hold_count_d[{b}]', f'$p_{sc}_count{b}_old')
            bind(m, f'hold_count_d_new[{b}]', f'eco1_{sc}_count{b}_dnew')
        takeover(f'{sc}_hold_equal', m, None, 'hold_reached')

    # the modules' cells
    cells = 0
    for module, ports in connections.items():
        top, _, tag = module.partition(':')
        prefix = f'eco1_{tag or top.replace("eco1_", "")}'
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
    emit(f'# {len(new_flops)} flops, {cells} logic cells, {count["inverters"]} inverters for points in the other polarity')
    with open(out, 'w') as f:
        f.write('# generated by eco/make_edits.py from the grade\'s points and ECO logic; do not edit\n')
        f.write('\n'.join(lines) + '\n')
    print(f'make_edits: {len(new_flops)} flops, {cells} logic cells, {count["inverters"]} inverters')


if __name__ == '__main__':
    main()
