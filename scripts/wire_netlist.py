"""Reads a dump of wire_dump.tcl and follows repeaters through to the cells that they join."""

import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

REPEATER_MASTER = re.compile(r'^(BUF|INV|HB)')
SEQUENTIAL_MASTER = re.compile(r'^(SDF|DFF|ICG)')


class Layout:
    def __init__(self, path):
        self.instances = {}
        self.nets = {}
        self.terms = defaultdict(list)
        self.regions = defaultdict(list)
        self.layers = []
        self.segments = defaultdict(list)
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip('\n').split('\t')
                kind = fields[0]
                if kind == 'layers':
                    self.layers = fields[1:]
                elif kind == 'inst':
                    name = fields[1].replace('\\', '')
                    self.instances[name] = (fields[2], fields[3], float(fields[4]), float(fields[5]))
                elif kind == 'net':
                    name = fields[1]
                    lengths = dict(zip(self.layers, (float(value) for value in fields[4:])))
                    self.nets[name] = {'type': fields[2], 'vias': int(fields[3]), 'layers': lengths,
                                       'wire': sum(lengths.values())}
                elif kind == 'segment':
                    self.segments[fields[1]].append((fields[2],) + tuple(float(value) for value in fields[3:7]))
                elif kind == 'term':
                    self.terms[fields[1]].append(
                        (fields[2].replace('\\', ''), fields[3], fields[4], float(fields[5]), float(fields[6])))
                elif kind == 'port':
                    self.terms[fields[1]].append(
                        ('PIN', fields[2], 'INPUT' if fields[3] == 'OUTPUT' else 'OUTPUT',
                         float(fields[4]), float(fields[5])))
                elif kind == 'region':
                    self.regions[fields[1]].append(tuple(float(value) for value in fields[2:6]))
        self.sort_terms()

    def sort_terms(self):
        # A port that the design reads drives its net, so it is listed as an output of the net's
        # source side and an output port as a load.
        self.driver = {}
        self.loads = defaultdict(list)
        self.input_net = {}
        self.output_net = {}
        for net, terms in self.terms.items():
            for term in terms:
                instance, pin, direction = term[:3]
                if direction == 'OUTPUT':
                    self.driver[net] = term
                    if instance != 'PIN':
                        self.output_net[instance] = net
                else:
                    self.loads[net].append(term)
                    if instance != 'PIN' and self.is_repeater(instance):
                        self.input_net[instance] = net

    def master(self, instance):
        return self.instances[instance][0]

    def is_block(self, instance):
        return self.instances[instance][1] == 'BLOCK'

    def is_repeater(self, instance):
        # Buffers and inverters outside the units' own logic: those of the layout tool, the clock
        # tree, and the synthesis buffers of the top's assigns (_0877_ and the like)
        if instance == 'PIN' or instance.startswith('u_') or instance.startswith('spare_'):
            return False
        return bool(REPEATER_MASTER.match(self.master(instance)))

    def is_sequential(self, instance):
        return bool(SEQUENTIAL_MASTER.match(self.master(instance)))

    def root(self, net):
        """The net at the head of the repeater chain that ends in this net."""
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == 'PIN' or not self.is_repeater(driver[0]):
                return net
            net = self.input_net[driver[0]]

    def tree(self, net):
        """The nets of a signal from its root through every repeater, and the terms they end on."""
        nets = []
        ends = []
        repeaters = []
        pending = [net]
        while pending:
            current = pending.pop()
            nets.append(current)
            for load in self.loads[current]:
                instance = load[0]
                if instance != 'PIN' and self.is_repeater(instance):
                    repeaters.append(instance)
                    if instance in self.output_net:
                        pending.append(self.output_net[instance])
                else:
                    ends.append(load)
        return nets, ends, repeaters

    def signals(self):
        """Every signal as (root net, its nets, its end terms, its repeaters)."""
        result = []
        for net in self.nets:
            if self.root(net) == net:
                result.append((net,) + self.tree(net))
        return result
