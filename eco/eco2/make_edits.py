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
LEAF_LIMIT = 22
INVERTER = 'INVx1_ASAP7_75t_R'
AND2 = 'AND2x2_ASAP7_75t_R'
OA211 = 'OA211x2_ASAP7_75t_R'
OAI21 = 'OAI21x1_ASAP7_75t_R'
OR2 = 'OR2x2_ASAP7_75t_R'
XOR2 = 'XOR2xp5_ASAP7_75t_R'
XNOR2 = 'XNOR2xp5_ASAP7_75t_R'
ENTRIES = 32
SUBCHANNELS = ('u_sc0', 'u_sc1')
OUTPUT_PINS = ('Y', 'CON', 'SN', 'QN')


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
        keep = 1 if port_old or not port_new else 0
        emit(f'set old_{point} [eco_takeover {point} $roots {{{" ".join(tcl(n) for n in entry["nets"])}}} {INVERTER} {keep}]')
        if port_old:
            bind(module, port_old, f'$old_{point}')
        if port_new:
            bind(module, port_new, f'eco2_{point}_new')

    # new flops: RTL name, neighbour (clock leaf, scan enable and place), key
    new_flops = []
    for sc in SUBCHANNELS:
        miss = f'{sc}.u_miss'
        for b in range(5):
            new_flops.append((f'{miss}.pointer[{b}]', flops[f'{sc}_candidate_entry{b}'], f'{sc}_pointer{b}'))
        new_flops.append((f'{miss}.nearer_lane', flops[f'{sc}_candidate_entry0'], f'{sc}_nearer'))
        new_flops.append((f'{miss}.fill_retry_write', flops[f'{sc}_fill_request'], f'{sc}_retry_write'))
        for k in range(ENTRIES):
            new_flops.append((f'{miss}.entry[{k}].held_write', flops[f'{sc}_held{k}'], f'{sc}_held_write{k}'))
            new_flops.append((f'{miss}.entry[{k}].forced', flops[f'{sc}_held{k}'], f'{sc}_forced{k}'))
    # new flops at their neighbours' places, each on the nearest mc_clk leaf that has fewer than
    # LEAF_LIMIT sinks, the most that a leaf of the tree has; on the neighbour's own leaf, 30 new
    # flops took one leaf from 17 sinks to 47 and the clock pins' slew past its limit
    emit('# the mc_clk leaves, with their places and sinks')
    emit('set ::eco2_leaves {}')
    emit('foreach net [$::block getNets] {')
    emit('    if {![string match {clknet_leaf_*_mc_clk} [$net getName]]} continue')
    emit('    set driver [eco_driver $net]')
    emit('    if {$driver eq ""} continue')
    emit('    set sinks 0')
    emit('    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr sinks } }')
    emit('    lappend ::eco2_leaves [list [$net getName] {*}[[$driver getInst] getLocation] $sinks]')
    emit('}')
    emit('proc eco2_flop {name master neighbour d qn} {')
    emit('    set other [eco_inst $neighbour]')
    emit('    lassign [$other getLocation] x y')
    emit('    set best -1')
    emit('    set best_distance 1e30')
    emit('    for {set i 0} {$i < [llength $::eco2_leaves]} {incr i} {')
    emit('        lassign [lindex $::eco2_leaves $i] leaf lx ly sinks')
    emit(f'        if {{$sinks >= {LEAF_LIMIT}}} continue')
    emit('        set distance [expr {abs($lx - $x) + abs($ly - $y)}]')
    emit('        if {$distance < $best_distance} { set best $i; set best_distance $distance }')
    emit('    }')
    emit('    if {$best < 0} { error "eco2: no mc_clk leaf with room for $name" }')
    emit('    lassign [lindex $::eco2_leaves $best] leaf lx ly sinks')
    emit('    lset ::eco2_leaves $best [list $leaf $lx $ly [expr {$sinks + 1}]]')
    emit('    set inst [eco_cell $name $master D $d QN $qn CLK $leaf SE [[[$other findITerm SE] getNet] getName]]')
    emit('    $inst setLocation $x $y')
    emit('    lappend ::eco_new_flops [list $inst mc_clk]')
    emit('}')
    emit('# new flops')
    for rtl, neighbour, key in new_flops:
        if rtl not in names:
            raise SystemExit(f'make_edits: the patched synthesis has no register {rtl}')
        emit(f'eco2_flop {tcl(names[rtl])} {SCAN_FLOP} {tcl(neighbour)} eco2_{key}_d eco2_{key}_qn')

    def qn(key):
        return f'eco2_{key}_qn'

    emit('# shared nets')
    rst_n = source_net('mc_rst_n')
    emit(f'set mc_rst_n {rst_n}')

    room = {}
    unused = []

    def gate_and(name, a, b, y):
        emit(f'eco_cell {name} {AND2} A {a} B {b} Y {y}')
        count['gates'] += 1

    for sc in SUBCHANNELS:
        emit(f'# {sc}: the queue\'s room terms')
        emit(f'eco_ref {tcl(flops[f"{sc}_throttle"])}')
        m = f'eco2_room:{sc}'
        for b in range(4):
            bind(m, f'stored_count_qn[{b}]', flop_qn(f'{sc}_stored_count{b}'))
            bind(m, f'owed_qn[{b}]', flop_qn(f'{sc}_owed{b}'))
        bind(m, 'trr_valid_qn', flop_qn(f'{sc}_trr_valid'))
        bind(m, 'blind_qn', flop_qn(f'{sc}_blind'))
        bind(m, 'offered_blind_qn', flop_qn(f'{sc}_offered_blind'))
        bind(m, 'held_qn', flop_qn(f'{sc}_intake_held'))
        bind(m, 'reserved_qn', flop_qn(f'{sc}_intake_reserved'))
        for b in (1, 2, 3):
            bind(m, f'stage_act_qn[{b}]', flop_qn(f'{sc}_stage_act{b}'))
            bind(m, f'stage_reserved_qn[{b}]', flop_qn(f'{sc}_stage_reserved{b}'))
        bind(m, 'throttle_qn', flop_qn(f'{sc}_throttle'))
        bind(m, 'throttle_previous_qn', flop_qn(f'{sc}_intake_throttle_previous'))
        bind(m, 'throttle_earlier_qn', flop_qn(f'{sc}_intake_throttle_earlier'))
        for port in ('closed', 'settled', 'queue_room', 'queue_room_spare'):
            bind(m, port, f'eco2_{sc}_{port}')
        # the queue's room terms from the netlist's own nets where it has them, which arrive
        # earlier than the module's; the module's copies then go
        for port in ('queue_room', 'queue_room_spare'):
            point = f'{sc}_{port}'
            if points.get(point) and (points[point]['nets'] or points[point]['inverted']):
                room[point] = source_net(point)
                unused.append(f'eco2_{sc}_{port}')
            else:
                room[point] = f'eco2_{sc}_{port}'

        emit(f'# {sc}: held fills, their write-port marks and retry room')
        emit(f'eco_ref {tcl(flops[f"{sc}_fill_request"])}')
        m = f'eco2_hold:{sc}'
        bind(m, 'settled', f'eco2_{sc}_settled')
        for b in range(4):
            bind(m, f'write_head_qn[{b}]', flop_qn(f'{sc}_write_head{b}'))
            bind(m, f'write_tail_qn[{b}]', flop_qn(f'{sc}_write_tail{b}'))
        bind(m, 'retry_valid_qn', flop_qn(f'{sc}_fill_retry_valid'))
        for b in range(5):
            bind(m, f'retry_entry_qn[{b}]', flop_qn(f'{sc}_fill_retry_entry{b}'))
        bind(m, 'retry_write_qn', qn(f'{sc}_retry_write'))
        bind(m, 'retry_write_d', f'eco2_{sc}_retry_write_d')
        bind(m, 'fill_request_qn', flop_qn(f'{sc}_fill_request'))
        for y in range(2):
            bind(m, f'select[{y}]', source_net(f'{sc}_evict_select{y}'))
        for k in range(ENTRIES):
            bind(m, f'held_qn[{k}]', flop_qn(f'{sc}_held{k}'))
            bind(m, f'held_write_qn[{k}]', qn(f'{sc}_held_write{k}'))
            bind(m, f'held_write_d[{k}]', f'eco2_{sc}_held_write{k}_d')
            bind(m, f'keep_held[{k}]', f'eco2_{sc}_keep_held{k}')
            bind(m, f'write_ok[{k}]', f'eco2_{sc}_write_ok{k}')
            key = f'{sc}_held{k}'
            emit(f'set p_old [eco_take_input {tcl(flops[key])} D eco2_{key}_dnew]')
            gate_and(f'eco2_{key}_gate', '$p_old', f'eco2_{sc}_keep_held{k}', f'eco2_{key}_dnew')

    for sc in SUBCHANNELS:
        emit(f'# {sc}: fill order')
        emit(f'eco_ref {tcl(flops[f"{sc}_candidate_entry0"])}')
        m = f'eco2_order:{sc}'
        bind(m, 'rst_n', '$mc_rst_n')
        # every net of an entry's fillable and ready terms takes the retry room, in one gate:
        # not held, or the queue has room to spare, and the write queue's part
        spare = room[f'{sc}_queue_room_spare']
        emit(f'set p_spare {spare}')
        for k in range(ENTRIES):
            gated = None
            held = flop_qn(f'{sc}_held{k}')
            emit(f'set p_held {held}')
            def has(point):
                return bool(points[point]['nets'] or points[point]['inverted'])
            # a ready net that its entry's fillable net feeds takes the room through it
            fillable = f'{sc}_fillable{k}'
            gate_points = [fillable] if has(fillable) else []
            gate_points += [f'{sc}_ready{k}_{y}' for y in range(2)
                            if has(f'{sc}_ready{k}_{y}') and not (has(fillable) and points[f'{sc}_ready{k}_{y}'].get('fed'))]
            blocked = None
            for point in gate_points:
                if points[point].get('root_inverted'):
                    # the complement net takes an OR with the entry's blocked term
                    if blocked is None:
                        blocked = f'eco2_{sc}_blocked{k}'
                        emit(f'eco_cell eco2_{sc}_blocked{k}_gate {OAI21} A1 $p_held A2 $p_spare B eco2_{sc}_write_ok{k} Y {blocked}')
                        count['gates'] += 1
                    entry = points[point]
                    everything = set(entry['nets']) | set(entry['inverted'])
                    emit(f'set roots [eco_roots {{{" ".join(tcl(n) for n in sorted(everything))}}}]')
                    emit(f'set old_{point} [eco_takeover {point}_n $roots {{{" ".join(tcl(n) for n in entry["inverted"])}}} {INVERTER} 1]')
                    emit(f'eco_cell eco2_{point}_room {OR2} A $old_{point} B {blocked} Y eco2_{point}_n_new')
                    count['gates'] += 1
                else:
                    takeover(point, m, None, None)
                    emit(f'eco_cell eco2_{point}_room {OA211} A1 $p_held A2 $p_spare B $old_{point} C eco2_{sc}_write_ok{k} Y eco2_{point}_new')
                    count['gates'] += 1
            def true_net(point):
                # the gated value in its own polarity, through an inverter where the complement was gated
                if points[point].get('root_inverted'):
                    emit(f'eco_cell eco2_{point}_true {INVERTER} A eco2_{point}_n_new Y eco2_{point}_new')
                    count['gates'] += 1
                return f'eco2_{point}_new'
            if has(fillable) and not all(has(f'{sc}_ready{k}_{y}') for y in range(2)):
                gated = true_net(fillable)
            for y in range(2):
                point = f'{sc}_ready{k}_{y}'
                if point in gate_points:
                    bind(m, f'ready{y}[{k}]', true_net(point))
                    continue
                if has(point):
                    bind(m, f'ready{y}[{k}]', source_net(point))
                    continue
                emit(f'set p_fillable {gated}')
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

        emit(f'# {sc}: offer without a reservation once the throttle has settled')
        emit(f'eco_ref {tcl(flops[f"{sc}_offered_blind"])}')
        m = f'eco2_offer:{sc}'
        bind(m, 'rst_n', '$mc_rst_n')
        bind(m, 'closed', f'eco2_{sc}_closed')
        for b in range(4):
            bind(m, f'owed_qn[{b}]', flop_qn(f'{sc}_owed{b}'))
            bind(m, f'stored_count_qn[{b}]', flop_qn(f'{sc}_stored_count{b}'))
        bind(m, 'trr_valid_qn', flop_qn(f'{sc}_trr_valid'))
        emit(f'set p_ready [eco_buffered trr{sc[-1]}_ready]')
        bind(m, 'trr_ready', '$p_ready')
        bind(m, 'config_enable_qn', flop_qn('config_enable'))
        bind(m, 'swept_qn', flop_qn('swept'))
        for b in range(6):
            bind(m, f'free_entries_qn[{b}]', flop_qn(f'{sc}_free_entries{b}'))
        bind(m, 'held_qn', flop_qn(f'{sc}_intake_held'))
        bind(m, 'marked_qn', flop_qn(f'{sc}_intake_marked'))
        for b in (1, 2, 3):
            bind(m, f'stage_marked_qn[{b}]', flop_qn(f'{sc}_stage_marked{b}'))
        offer = f'{sc}_offer_ok' if (points[f'{sc}_offer_ok']['nets'] or points[f'{sc}_offer_ok']['inverted']) else f'{sc}_normal_ok'
        takeover(offer, m, 'offer_old', None)
        bind(m, 'offer_new', f'eco2_{offer}_new')
        emit(f'set p_old [eco_take_input {tcl(flops[f"{sc}_offered_blind"])} D eco2_{sc}_unreserved_d]')
        bind(m, 'unreserved_old', '$p_old')
        bind(m, 'unreserved_new', f'eco2_{sc}_unreserved_d')

        emit(f'# {sc}: unreserved victims\' requests in miss entries')
        emit(f'eco_ref {tcl(flops[f"{sc}_check_hit0"])}')
        m = f'eco2_overflow:{sc}'
        for y in range(2):
            bind(m, f'check_valid_qn[{y}]', flop_qn(f'{sc}_check_valid{y}'))
            bind(m, f'stage_fill_qn[{y}]', flop_qn(f'{sc}_stage_fill{y}'))
            bind(m, f'check_hit_qn[{y}]', flop_qn(f'{sc}_check_hit{y}'))
            for b in range(10):
                bind(m, f'check_count_qn[{10 * y + b}]', flop_qn(f'{sc}_check_count{y}_{b}'))
            for w in range(8):
                bind(m, f'check_target_qn[{8 * y + w}]', flop_qn(f'{sc}_check_target{y}_{w}'))
                macro = f'{sc}.u_cache.u_rcc{y}.u_ram'
                emit(f'set p_old [eco_take_input {tcl(macro)} {tcl(f"wd_in[{32 * w + 31}]")} eco2_{sc}_wdata{y}_{w}]')
                bind(m, f'wdata_old[{8 * y + w}]', '$p_old')
                bind(m, f'wdata_new[{8 * y + w}]', f'eco2_{sc}_wdata{y}_{w}')
                key = f'{sc}_update_valid{y}_{w}'
                emit(f'set p_old [eco_take_input {tcl(flops[key])} D eco2_{key}_dnew]')
                bind(m, f'update_old[{8 * y + w}]', '$p_old')
                bind(m, f'update_new[{8 * y + w}]', f'eco2_{key}_dnew')
        bind(m, 'split_qn', flop_qn(f'{sc}_split'))
        for b in range(10):
            bind(m, f'threshold_qn[{b}]', flop_qn(f'row_threshold{b}'))
        bind(m, 'marked_qn', flop_qn(f'{sc}_stage_marked3'))
        bind(m, 'reserved_qn', flop_qn(f'{sc}_stage_reserved3'))
        bind(m, 'queue_room', room[f'{sc}_queue_room'])
        for b in range(6):
            bind(m, f'free_entries_qn[{b}]', flop_qn(f'{sc}_free_entries{b}'))
        takeover(f'{sc}_allocate_cond', m, 'allocate_old', 'allocate_new')
        bind(m, 'overflow', f'eco2_{sc}_overflow')
        bind(m, 'owe', f'eco2_{sc}_owe')

        emit(f'# {sc}: the entries\' owed-request marks')
        emit(f'eco_ref {tcl(flops[f"{sc}_fill_request"])}')
        m = f'eco2_forced:{sc}'
        bind(m, 'allocate_cond', f'eco2_{sc}_allocate_cond_new')
        for k in range(ENTRIES):
            bind(m, f'valid_qn[{k}]', flop_qn(f'{sc}_valid{k}'))
            bind(m, f'match[{k}]', source_net(f'{sc}_match{k}'))
            for b in range(4):
                bind(m, f'pending_qn[{4 * k + b}]', flop_qn(f'{sc}_pending{k}_{b}'))
            bind(m, f'forced_qn[{k}]', qn(f'{sc}_forced{k}'))
            bind(m, f'forced_d[{k}]', f'eco2_{sc}_forced{k}_d')
        bind(m, 'overflow', f'eco2_{sc}_overflow')
        bind(m, 'owe', f'eco2_{sc}_owe')
        for b in range(5):
            bind(m, f'slot_entry_qn[{b}]', flop_qn(f'{sc}_fill_slot_entry{b}'))
        emit(f'set p_old [eco_take_input {tcl(flops[f"{sc}_fill_request"])} D eco2_{sc}_request_dnew]')
        bind(m, 'request_old', '$p_old')
        bind(m, 'request_new', f'eco2_{sc}_request_dnew')
        # every pending flop's own input: a count of 1 when an unreserved victim's hit takes an entry
        bind(m, 'taken', f'eco2_{sc}_taken')
        bind(m, 'not_taken', f'eco2_{sc}_not_taken')
        for k in range(ENTRIES):
            # the pending count's clock gate opens for the entry that the hit takes
            gate = f'{sc}.u_miss.entry[{k}].u_pending_gate.u_icg'
            emit(f'set p_old [eco_take_input {tcl(gate)} ENA eco2_{sc}_pending_open{k}]')
            emit(f'eco_cell eco2_{sc}_pending_open{k}_gate {OR2} A $p_old B eco2_{sc}_seeded{k} Y eco2_{sc}_pending_open{k}')
            bind(m, f'seeded[{k}]', f'eco2_{sc}_seeded{k}')
            count['gates'] += 1
            for b in range(4):
                key = f'{sc}_pending{k}_{b}'
                emit(f'set p_old [eco_take_input {tcl(flops[key])} D eco2_{key}_dnew]')
                if b == 0:
                    emit(f'eco_cell eco2_{key}_gate {OR2} A $p_old B eco2_{sc}_taken Y eco2_{key}_dnew')
                else:
                    emit(f'eco_cell eco2_{key}_gate {AND2} A $p_old B eco2_{sc}_not_taken Y eco2_{key}_dnew')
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
        # cells that feed only outputs whose nets the edits do not use are left out
        kept_outputs = {p for p in outputs if ports[p] not in unused}
        dropped = set()
        while True:
            more = False
            for cell, inst, pins in insts:
                if inst in dropped:
                    continue
                driven = [n for pin, n in pins.items() if pin in OUTPUT_PINS]
                if any(n in kept_outputs for n in driven):
                    continue
                if any(n == other_net and pin not in OUTPUT_PINS and other not in dropped
                       for n in driven for _, other, other_pins in insts for pin, other_net in other_pins.items()):
                    continue
                dropped.add(inst)
                more = True
            if not more:
                break
        insts = [i for i in insts if i[1] not in dropped]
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
    # a new cell whose only load was a removed start cell goes with it
    emit('set ::eco_new_insts [lmap inst $::eco_new_insts {if {[catch {$inst getName}]} continue; set inst}]')
    emit(f'# {len(new_flops)} flops, {cells} logic cells, {count["gates"]} ready and hold gates, {count["inverters"]} inverters')
    with open(out, 'w') as f:
        f.write('# generated by eco/eco2/make_edits.py from the grade\'s points and ECO logic; do not edit\n')
        f.write('\n'.join(lines) + '\n')
    print(f'make_edits: {len(new_flops)} flops, {cells} logic cells, {count["gates"]} ready and hold gates, {count["inverters"]} inverters')


if __name__ == '__main__':
    main()
