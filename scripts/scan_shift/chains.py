"""Scan chains of a placed netlist, traced from each scan input to its scan output"""

import re

from netlist import bits, matches


def polarity(master):
    name = master.split("_ASAP7")[0]
    if re.match(r"(INV|CKINV)", name):
        return 1
    if re.match(r"(BUF|HB)", name):
        return 0
    if re.match(r"(NAND|NOR|AOI|OAI)\d", name):
        return 1
    if re.match(r"(AND|OR|AO|OA)\d", name):
        return 0
    return None


def plain(name):
    return name[1:] if name.startswith("\\") else name


def base_pin(pin):
    return pin.split("[")[0]


def is_buffer(master):
    return bool(re.match(r"(INV|CKINV|BUF|HB)", master))


def is_scan_flop(master):
    return master.startswith("SDF")


def is_flop(master):
    return bool(re.match(r"(S?DFF|SDF)", master))


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.domains = []
        self.inverting_cells = 0
        self.blocks = []
        self.end = None

    @property
    def length(self):
        return len(self.flops)

    @property
    def inversions(self):
        return len(self.flops) + self.inverting_cells

    @property
    def parity(self):
        return self.inversions % 2


class Level:
    """One module and its scan chains, which enter the instances of traced blocks through the blocks' own chains"""

    def __init__(self, module, library, blocks=None, through=(), synchronizers=(), switched=(),
                 scan_in="scan_in", scan_out="scan_out", scan_enable="scan_en"):
        self.module = module
        self.library = library
        self.blocks = blocks or {}
        self.through = through
        self.synchronizers = synchronizers
        self.switched = switched
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.errors = []
        self.loads = {}
        self.drivers = {}
        self.output_ports = set(module.ports[scan_out][1]) if scan_out in module.ports else set()
        self.input_ports = set(module.port_bits("input"))
        self.connect()

    def connect(self):
        for instance in self.module.instances:
            directions = self.library.pins(instance.master)
            block = self.blocks.get(instance.master)
            ranges = block.module.ranges if block else {}
            instance.bit_nets = {}
            for pin, nets in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    self.errors.append(f"{plain(instance.name)}: cell {instance.master} has no pin {pin}")
                    continue
                if pin in ranges:
                    names = bits(pin, *ranges[pin])
                elif len(nets) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(nets) - 1 - offset}]" for offset in range(len(nets))]
                if len(names) != len(nets):
                    self.errors.append(f"{plain(instance.name)}: {len(nets)} nets on pin {pin} of {len(names)} bits")
                    continue
                for name, net in zip(names, nets):
                    instance.bit_nets[name] = net
                    if direction == "output":
                        self.drivers[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
        for left, right in self.module.assigns:
            self.loads.setdefault(right, []).append((None, left))
            self.drivers[left] = (None, right)

    def domain(self, block_instance):
        if block_instance is None:
            return "always-on"
        return "switched" if matches(block_instance, self.switched) else "always-on"

    def output_net(self, instance):
        directions = self.library.pins(instance.master)
        outputs = [pin for pin in instance.pins if directions.get(pin) == "output" and instance.pins[pin]]
        return instance.pins[outputs[0]][0] if len(outputs) == 1 else None

    def forward(self, net, parity):
        """Scan inputs reached from a net through buffers, inverters and the gates named as pass-through"""
        endpoints = []
        dead_ends = []
        seen = {net}
        queue = [(net, parity, 0)]
        while queue:
            net, parity, inverting = queue.pop()
            if net in self.output_ports:
                endpoints.append(("port", net, parity, inverting))
            for instance, pin_bit in self.loads.get(net, []):
                if instance is None:
                    if pin_bit not in seen:
                        seen.add(pin_bit)
                        queue.append((pin_bit, parity, inverting))
                    continue
                master = instance.master
                if is_scan_flop(master) and pin_bit == "SI":
                    endpoints.append(("flop", instance, parity, inverting))
                    continue
                if master in self.blocks and base_pin(pin_bit) == self.scan_in:
                    endpoints.append(("block", (instance, pin_bit), parity, inverting))
                    continue
                if is_flop(master):
                    if pin_bit == "D" and matches(plain(instance.name), self.synchronizers):
                        dead_ends.append(f"the first stage of synchronizer {plain(instance.name)}")
                    continue
                sense = polarity(master)
                if sense is None or not (is_buffer(master) or matches(plain(instance.name), self.through)):
                    continue
                output = self.output_net(instance)
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, parity ^ sense, inverting + sense))
        return endpoints, dead_ends

    def source_of(self, net):
        """The port that drives a net through buffers and inverters, and the parity on the way"""
        parity = 0
        for _ in range(64):
            if net in self.input_ports:
                return net, parity
            driver = self.drivers.get(net)
            if driver is None:
                return None, parity
            instance, pin = driver
            if instance is None:
                net = pin
                continue
            sense = polarity(instance.master)
            if not is_buffer(instance.master):
                return plain(instance.name), parity
            net = instance.pins["A"][0]
            parity ^= sense
        return None, parity

    def trace(self):
        if self.scan_in not in self.module.ports or self.scan_out not in self.module.ports:
            self.errors.append(f"{self.module.name} has no {self.scan_in} or {self.scan_out} port")
            return []
        inputs = self.module.ports[self.scan_in][1]
        outputs = self.module.ports[self.scan_out][1]
        if len(inputs) != len(outputs):
            self.errors.append(f"{len(inputs)} scan inputs against {len(outputs)} scan outputs")
        chains = [self.trace_chain(index) for index in range(len(inputs))]
        self.check_coverage(chains)
        self.check_enables()
        return chains

    def trace_chain(self, index):
        chain = Chain(index)
        label = f"chain {index}"
        net = f"{self.scan_in}[{index}]"
        if net not in self.input_ports:
            self.errors.append(f"{label}: no port {net}")
            return chain
        parity = 0
        where = f"port {net}"
        visited = set()
        while True:
            endpoints, dead_ends = self.forward(net, parity)
            if not endpoints:
                reason = f", which drives {dead_ends[0]}" if dead_ends else ""
                self.errors.append(f"{label}: cut after {where} (net {plain(net)}{reason})")
                return chain
            if len(endpoints) > 1:
                names = ", ".join(self.endpoint_name(endpoint) for endpoint in endpoints[:4])
                self.errors.append(f"{label}: forks after {where} into {names}")
                return chain
            kind, target, parity, inverting = endpoints[0]
            chain.inverting_cells += inverting
            if kind == "port":
                chain.end = target
                expected = f"{self.scan_out}[{index}]"
                if target != expected:
                    self.errors.append(f"{label}: ends on {target} instead of {expected}")
                return chain
            if kind == "flop":
                name = plain(target.name)
                if name in visited:
                    self.errors.append(f"{label}: loops back to {name}")
                    return chain
                visited.add(name)
                chain.flops.append(name)
                chain.domains.append(self.domain(None))
                if matches(name, self.synchronizers):
                    self.errors.append(f"{label}: holds synchronizer stage {name}")
                net = target.pins["QN"][0] if target.pins.get("QN") else None
                parity ^= 1
                where = f"flop {name}"
            else:
                instance, pin_bit = target
                block = self.blocks[instance.master]
                inner = int(pin_bit.split("[")[1].rstrip("]"))
                if (plain(instance.name), inner) in visited:
                    self.errors.append(f"{label}: enters {plain(instance.name)} {pin_bit} twice")
                    return chain
                visited.add((plain(instance.name), inner))
                part = block.chains[inner] if inner < len(block.chains) else None
                if part is None or part.end is None:
                    self.errors.append(f"{label}: enters {plain(instance.name)} at {pin_bit}, whose chain is broken")
                    return chain
                prefix = plain(instance.name)
                chain.blocks.append((prefix, inner, part.length))
                chain.flops += [f"{prefix}.{flop}" for flop in part.flops]
                chain.domains += [self.domain(prefix)] * part.length
                chain.inverting_cells += part.inverting_cells
                parity ^= part.parity
                net = instance.bit_nets.get(part.end)
                where = f"{prefix} {part.end}"
            if net is None:
                self.errors.append(f"{label}: {where} drives no net")
                return chain
            if chain.domains[0] != chain.domains[-1]:
                entry = chain.domains.index(chain.domains[-1])
                self.errors.append(f"{label}: crosses from the {chain.domains[0]} domain into the "
                                   f"{chain.domains[-1]} domain at {chain.flops[entry]}")
                return chain

    def endpoint_name(self, endpoint):
        kind, target = endpoint[0], endpoint[1]
        if kind == "port":
            return f"port {target}"
        if kind == "flop":
            return plain(target.name)
        return f"{plain(target[0].name)} {target[1]}"

    def check_coverage(self, chains):
        on_chains = {flop for chain in chains for flop in chain.flops}
        missing = []
        for instance in self.module.instances:
            if is_scan_flop(instance.master) and plain(instance.name) not in on_chains:
                missing.append(plain(instance.name))
            block = self.blocks.get(instance.master)
            if block is not None:
                prefix = plain(instance.name)
                for part in block.chains:
                    if part.flops and f"{prefix}.{part.flops[0]}" not in on_chains:
                        missing.append(f"{prefix} chain {part.index} ({part.length} flops)")
        if missing:
            self.errors.append(f"{len(missing)} scan flops or block chains on no chain, the first {missing[0]}")

    def check_enables(self):
        wrong = []
        for instance in self.module.instances:
            if is_scan_flop(instance.master):
                pin = "SE"
            elif instance.master in self.blocks:
                pin = self.scan_enable
            else:
                continue
            nets = instance.pins.get(pin, [])
            source, parity = self.source_of(nets[0]) if nets else (None, 0)
            if source != self.scan_enable or parity:
                wrong.append(f"{plain(instance.name)} ({source or 'undriven'}{', inverted' if parity else ''})")
        if wrong:
            self.errors.append(f"{len(wrong)} scan enables not driven by {self.scan_enable}, the first {wrong[0]}")
