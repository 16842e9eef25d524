"""Routed wire of the top by net group, for one or more dumps of wire_dump.tcl."""

import argparse
import re
from collections import defaultdict

from wire_netlist import Layout

# register stages, by instance name
STAGES = [
    (r'^u_demux\.u_reset_sync\.', 'reset sync'),
    (r'^u_demux\.r1_', 'R1'),
    (r'^u_demux\.r2_', 'R2'),
    (r'^u_demux\.g_half\[\d\]\.r3_rst_n', 'R3 reset'),
    (r'^u_demux\.g_half\[\d\]\.r3_(slot_write|trigger|alarm_clear)', 'R3 link write'),
    (r'^u_demux\.g_half\[\d\]\.r3_', 'R3'),
    (r'^u_demux\.g_pair\[\d\]\.r4_rst_n', 'R4 reset'),
    (r'^u_demux\.g_pair\[\d\]\.r4_', 'R4'),
    (r'^u_demux\.(packet_|hop_|u_hop_gate)', 'demux state'),
    (r'^u_demux\.irq', 'irq register'),
    (r'^u_link\d\.rst_q', 'link reset'),
    (r'^u_link\d\.g_pair\[\d\]\.', 'pair'),
    (r'^u_link\d\.slot_(kind|field|valid|ctrl|data)', 'slot mux'),
    (r'^u_link\d\.(frame_|g_lane|scrambled_|phy_)', 'link output'),
    (r'^u_link\d\.', 'link control'),
]

PORTS = [
    (r'^rtr_ready', 'reset sync'),
    (r'^rtr_', 'router'),
    (r'^phy\d', 'PHY'),
    (r'^irq', 'irq port'),
    (r'^rst_n', 'reset port'),
    (r'^clk', 'clock'),
    (r'^scan_en', 'scan enable'),
    (r'^scan_', 'scan chain'),
]

PARTITION_PINS = [
    (r'^(in_data|cfg_data|cfg_addr)', 'partition data in'),
    (r'^(in_valid|in_sop|in_eop)', 'partition strobes in'),
    (r'^cfg_valid', 'partition cfg_valid'),
    (r'^rst_n', 'partition reset'),
    (r'^(out_data|out_valid|out_ctrl|out_sec|out_last)', 'partition out'),
    (r'^out_req', 'partition out_req'),
    (r'^alarm', 'partition alarm'),
    (r'^clk', 'clock'),
    (r'^scan_en', 'scan enable'),
    (r'^scan_', 'scan chain'),
]

RESET = {'reset sync', 'reset port', 'R3 reset', 'R4 reset', 'link reset', 'partition reset'}
DEMUX_EARLY = {'R2', 'demux state'}


def match(table, name):
    for pattern, label in table:
        if re.search(pattern, name):
            return label
    return None


class Groups:
    def __init__(self, layout):
        self.layout = layout
        self.signal_of = {}
        self.signals = {}
        for root, nets, ends, repeaters in layout.signals():
            self.signals[root] = (nets, ends, repeaters)
            for net in nets:
                self.signal_of[net] = root
        self.forward_memo = {}
        self.backward_memo = {}

    def end_label(self, term):
        """The stage of a term that a signal ends on, or None for combinational logic."""
        instance, pin, direction = term[:3]
        if instance == 'PIN':
            return match(PORTS, pin)
        if self.layout.is_block(instance):
            return match(PARTITION_PINS, pin)
        if self.layout.is_sequential(instance):
            if pin in ('CLK', 'GCLK'):
                return 'clock'
            if pin == 'SE':
                return 'scan enable'
            if pin == 'SI':
                return 'scan chain'
        if instance.startswith('spare_'):
            return 'spare'
        if self.layout.is_sequential(instance):
            return match(STAGES, instance) or 'unnamed register'
        if self.layout.master(instance).startswith('TIE'):
            return 'tie'
        return None

    def forward(self, instance):
        """Stages that a combinational cell reaches through logic."""
        if instance in self.forward_memo:
            return self.forward_memo[instance]
        self.forward_memo[instance] = set()
        labels = set()
        net = self.layout.output_net.get(instance)
        if net is not None:
            for term in self.signals[self.signal_of[net]][1]:
                label = self.end_label(term)
                labels |= {label} if label else self.forward(term[0])
        self.forward_memo[instance] = labels
        return labels

    def backward(self, instance):
        """Stages that reach a combinational cell through logic."""
        if instance in self.backward_memo:
            return self.backward_memo[instance]
        self.backward_memo[instance] = set()
        labels = set()
        for net in self.inputs(instance):
            labels |= self.source(self.layout.root(net))
        self.backward_memo[instance] = labels
        return labels

    def inputs(self, instance):
        if not hasattr(self, 'input_nets'):
            self.input_nets = defaultdict(list)
            for net, terms in self.layout.terms.items():
                for term in terms:
                    if term[0] != 'PIN' and term[2] == 'INPUT':
                        self.input_nets[term[0]].append(net)
        return self.input_nets[instance]

    def source(self, root):
        driver = self.layout.driver.get(root)
        if driver is None:
            return {'undriven'}
        label = self.end_label(driver)
        if driver[0] != 'PIN' and not self.layout.is_block(driver[0]) \
                and self.layout.is_sequential(driver[0]):
            label = 'clock' if driver[1] == 'GCLK' else match(STAGES, driver[0])
        if label:
            return {label}
        return self.backward(driver[0])

    def group(self, root):
        nets, ends, repeaters = self.signals[root]
        driver = self.layout.driver.get(root)
        sources = self.source(root)
        sinks = set()
        for term in ends:
            label = self.end_label(term)
            sinks |= {label} if label else self.forward(term[0])

        if 'clock' in sources or 'clock' in sinks:
            return 'clock'
        if 'spare' in sources or sinks == {'spare'} or sinks == {'tie'} or 'tie' in sources:
            return 'spare cells'
        if 'scan enable' in sources or sinks == {'scan enable'}:
            return 'scan enable'
        functional = sinks - {'scan chain', 'scan enable'}
        if 'scan chain' in sources or not functional and 'scan chain' in sinks:
            return 'scan chain'
        if not sinks:
            return 'no load'
        sources_data = sources - RESET
        if not sources_data:
            return 'reset'
        if 'router' in sources_data:
            return 'router port to R1'
        if sources_data == {'R1'}:
            return 'R1 to R2'
        if sources_data <= DEMUX_EARLY | {'R1'}:
            if 'R3' in functional or 'R3 link write' in functional:
                return 'R2 to R3'
            return 'demux decode at R2'
        if sources_data == {'R3'} and functional <= {'R4'}:
            return 'R3 to R4'
        if sources_data == {'R3'} and functional == {'R4', 'link control'}:
            return 'R3 to R4 and the assemblers (shared bits)'
        if sources_data == {'R3 link write'} or \
                sources_data == {'R3'} and functional <= {'link control'}:
            return 'R3 to assemblers (table writes)'
        if sources_data == {'R4'}:
            if functional <= {'partition data in'}:
                return 'R4 to partitions, data and configuration'
            if functional <= {'partition strobes in'}:
                return 'R4 to partitions, in_ strobes'
            if functional <= {'partition cfg_valid'}:
                return 'R4 to partitions, cfg_valid'
            return 'R4 to partitions, mixed'
        if sources_data <= {'partition out', 'pair'} and 'partition out' in sources_data \
                and functional <= {'pair'}:
            return 'partition outputs to pair registers'
        if sources_data == {'pair'} and functional <= {'slot mux'}:
            return 'pair registers to slot multiplexer'
        if sources_data <= {'slot mux', 'link output', 'link control'} and \
                functional <= {'link output', 'PHY'} and sources_data & {'slot mux', 'link output'}:
            return 'slot multiplexer onwards to PHY'
        if sources_data <= {'link control'} and functional == {'partition out_req'}:
            return 'assembler requests to partitions (out_req)'
        if sources_data <= {'link control', 'pair', 'slot mux'} and \
                functional <= {'link control', 'pair', 'slot mux'}:
            return 'assembler control (tables, delay line, pair select)'
        if 'irq register' in functional | sources_data and \
                sources_data <= {'partition alarm', 'link control', 'irq register'}:
            return 'alarms and irq'
        return 'other: ' + '+'.join(sorted(sources_data)) + ' to ' + '+'.join(sorted(functional))

    def table(self):
        rows = defaultdict(lambda: {'signals': 0, 'nets': 0, 'repeaters': 0, 'wire': 0.0, 'vias': 0,
                                    'layers': defaultdict(float)})
        membership = {}
        for root, (nets, ends, repeaters) in self.signals.items():
            name = self.group(root)
            row = rows[name]
            row['signals'] += 1
            row['nets'] += len(nets)
            row['repeaters'] += len(repeaters)
            for net in nets:
                row['wire'] += self.layout.nets[net]['wire']
                row['vias'] += self.layout.nets[net]['vias']
                for layer, length in self.layout.nets[net]['layers'].items():
                    row['layers'][layer] += length
            membership[root] = name
        return rows, membership


ORDER = [
    'router port to R1', 'R1 to R2', 'demux decode at R2', 'R2 to R3', 'R3 to R4',
    'R4 to partitions, data and configuration', 'R4 to partitions, in_ strobes',
    'R4 to partitions, cfg_valid', 'R4 to partitions, mixed',
    'R3 to R4 and the assemblers (shared bits)', 'R3 to assemblers (table writes)',
    'partition outputs to pair registers', 'pair registers to slot multiplexer',
    'slot multiplexer onwards to PHY', 'assembler requests to partitions (out_req)',
    'assembler control (tables, delay line, pair select)', 'alarms and irq',
    'clock', 'scan enable', 'scan chain', 'reset', 'spare cells', 'no load',
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('dumps', nargs='+', help='NAME=DUMP.tsv')
    parser.add_argument('--nets', help='prefix of files listing every signal with its group')
    parser.add_argument('--net-lists', help='folder for the nets of each group, one file a layout and group')
    arguments = parser.parse_args()

    results = []
    for argument in arguments.dumps:
        name, path = argument.split('=', 1)
        layout = Layout(path)
        groups = Groups(layout)
        rows, membership = groups.table()
        covered = sum(len(nets) for nets, _, _ in groups.signals.values())
        if covered != len(layout.nets):
            raise SystemExit(f'{name}: signals cover {covered} of {len(layout.nets)} nets')
        results.append((name, layout, groups, rows))
        if arguments.net_lists:
            for root, group in membership.items():
                slug = re.sub(r'[^a-z0-9]+', '_', group.lower()).strip('_')
                with open(f'{arguments.net_lists}/{name}_{slug}.txt', 'a') as listing:
                    listing.write('\n'.join(groups.signals[root][0]) + '\n')
        if arguments.nets:
            with open(f'{arguments.nets}_{name}.tsv', 'w') as listing:
                for root, group in sorted(membership.items(), key=lambda item: (item[1], item[0])):
                    nets, ends, repeaters = groups.signals[root]
                    wire = sum(layout.nets[net]['wire'] for net in nets)
                    listing.write(f'{group}\t{root}\t{len(nets)}\t{len(repeaters)}\t{wire:.3f}\n')

    names = sorted({group for _, _, _, rows in results for group in rows},
                   key=lambda group: (ORDER.index(group) if group in ORDER else len(ORDER), group))
    header = ['group'] + [f'{name} signals\tnets\trepeaters\twire um' for name, *_ in results]
    if len(results) == 2:
        header += ['change um', 'change %']
    print('\t'.join(header))
    totals = [0.0] * len(results)
    for group in names:
        line = [group]
        wires = []
        for index, (_, _, _, rows) in enumerate(results):
            row = rows.get(group)
            if row:
                line.append(f"{row['signals']}\t{row['nets']}\t{row['repeaters']}\t{row['wire']:.1f}")
                wires.append(row['wire'])
                totals[index] += row['wire']
            else:
                line.append('0\t0\t0\t0.0')
                wires.append(0.0)
        if len(results) == 2:
            change = wires[1] - wires[0]
            line.append(f'{change:+.1f}')
            line.append(f'{100 * change / wires[0]:+.1f}' if wires[0] else '')
        print('\t'.join(line))
    line = ['total']
    for index, (_, layout, groups, rows) in enumerate(results):
        line.append(f"{len(groups.signals)}\t{len(layout.nets)}\t"
                    f"{sum(row['repeaters'] for row in rows.values())}\t{totals[index]:.1f}")
    if len(results) == 2:
        line.append(f'{totals[1] - totals[0]:+.1f}')
        line.append(f'{100 * (totals[1] - totals[0]) / totals[0]:+.1f}')
    print('\t'.join(line))


if __name__ == '__main__':
    main()
