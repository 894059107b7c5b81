# PATCH CONES: the functional change copied from the new netlist into the start database.
# Netlists are hashed net by net, a gate by its function and the hashes of its inputs, a
# register, macro or port output by its name; buffers pass their input's hash on. An endpoint
# (a register, clock gate or macro input, or an output port) has changed where its driving net
# hashes differently in the new generic netlist (patch_generic.tcl, the synthesis before ABC),
# since ABC maps the whole design afresh and moves gates far from the change. The changed
# endpoints' cones are copied from the new mapped netlist down to the first nets that the old
# mapped netlist also has, which are taken from the start database where their driver still
# stands under its synthesized name. The start's nets into those endpoints lose the loads, and
# the gates left driving nothing are removed.
#
# The same edits are made on the start's synthesized netlist, which gives the patched block's
# synthesized netlist (FC_SYNTH): the start's gates where the patch kept them, and the copied
# cones with the same choices as in the database. Sign-off proves the layout equal to it, gate
# for gate outside the patch, and proves it against the new RTL through the layout.
#
# FC_START, FC_OLD_GENERIC, FC_NEW_GENERIC, FC_OLD_NETLIST, FC_NEW_NETLIST, FC_OUTPUT
# (database), FC_REPORT (summary), FC_NETS (the nets whose pins changed, for the route),
# FC_CHANGES (the changes, line by line) and FC_SYNTH (the patched synthesized netlist).
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import odb

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\(\*.*?\*\)|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


def fail(message):
    print(f"patch_cones: {message}")
    sys.exit(1)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(text):
    width, rest = text.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = int(width)
    if any(c in "xXzZ" for c in digits):
        return ["x"] * width
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]


class Netlist:
    """One flat structural Verilog module: its ports, vectors and cell instances, bit by bit"""

    def __init__(self, path):
        text = open(path).read()
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("(*", "//", "/*"))]
        self.position = 0
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            fail(f"expected '{token}', found '{found}' at token {self.position}")

    def parse(self):
        while self.next() != "module":
            pass
        self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire", "inout"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    fail("assign of unequal widths")
                self.aliases.extend(zip(left, right))
            else:
                self.instance(token)

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
        names = [bare(self.next())]
        while self.peek() == ",":
            self.next()
            names.append(bare(self.next()))
        self.expect(";")
        for name in names:
            bits = [name] if msb is None else [f"{name}[{i}]" for i in
                                               (range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1))]
            if msb is not None:
                self.vectors[name] = bits
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    fail(f"unexpected '{token}' in a concatenation")
        if "'" in token:
            return constant_bits(token)
        name = bare(token)
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{name}[{msb}]"]
        return self.vectors.get(name, [name])

    def instance(self, cell):
        name = bare(self.next())
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                fail(f"instance {name}: unexpected '{token}'")
            pin = self.next()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in zip(range(len(bits) - 1, -1, -1), bits):
                    pins[f"{pin}[{index}]"] = bit
        self.expect(";")
        self.instances[name] = (bare(cell), pins)


BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4", "$_BUF_")
ASSOCIATIVE = ("$_AND_", "$_OR_", "$_XOR_")


def function_of(cell):
    return re.sub(r"x\w+?_ASAP7_75t_(R|L|SL)$", "", cell)


def register_name(name):
    match = re.match(r"^(.*?)\$_[A-Z0-9_]+_$", name)
    return match.group(1) if match else name


class Structure:
    """Nets of one netlist, hashed into a table that both netlists share"""

    def __init__(self, netlist, table, db):
        self.netlist = netlist
        self.table = table
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.driver = {}
        self.loads = defaultdict(list)
        self.sequential = set()
        self.output_pins = defaultdict(set)
        for name, (cell, pins) in netlist.instances.items():
            if cell.startswith("$_"):
                if re.match(r"^\$_(DFF|SDFF|DLATCH|SR|ALDFF)", cell):
                    fail(f"generic register {name} ({cell}) was not mapped")
                directions = {pin: "OUTPUT" if pin == "Y" else "INPUT" for pin in pins}
            else:
                master = db.findMaster(cell)
                if master is None:
                    fail(f"no master {cell} for {name}")
                directions = {}
                for mterm in master.getMTerms():
                    directions[mterm.getName()] = mterm.getIoType()
                if master.isBlock() or "CLK" in directions:
                    self.sequential.add(name)
            for pin, bit in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    fail(f"{cell} has no pin {pin}")
                net = self.find(bit)
                if direction == "OUTPUT":
                    self.output_pins[name].add(pin)
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit in netlist.inputs:
            self.driver[self.find(bit)] = ("", bit)
        self.hashes = {}
        self.operands = {}
        self.renamed = {}

    def register(self, name):
        return register_name(self.renamed.get(name, name))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def hash(self, net):
        net = self.find(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            if current.startswith("1'b") or current == "x":
                self.hashes[current] = self.intern(("constant", current))
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.hashes[current] = self.intern(("undriven", current))
                stack.pop()
                continue
            name, pin = driver
            if name == "":
                self.hashes[current] = self.intern(("input", pin))
                stack.pop()
                continue
            if name in self.sequential:
                self.hashes[current] = self.intern(("output", self.register(name), pin))
                stack.pop()
                continue
            cell, pins = self.netlist.instances[name]
            inputs = sorted((p, self.find(b)) for p, b in pins.items() if p not in self.output_pins[name])
            missing = [n for _, n in inputs if n not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            # Sizes, flavours and buffers are the synthesis's timing choices, not the function
            function = function_of(cell)
            if function in BUFFERS:
                self.hashes[current] = self.hashes[inputs[0][1]]
            elif function in ASSOCIATIVE:
                # A tree of one associative gate is hashed by its operands, in any order or grouping
                operands = []
                for _, n in inputs:
                    operands.extend(self.operands.get((function, n), [self.hashes[n]]))
                if function == "$_XOR_":
                    operands = [h for h, count in Counter(operands).items() if count % 2]
                operands = sorted(set(operands))
                self.operands[(function, current)] = operands
                self.hashes[current] = self.intern(("tree", function, tuple(operands)))
            else:
                self.hashes[current] = self.intern(("gate", function, pin, tuple((p, self.hashes[n]) for p, n in inputs)))
            stack.pop()
        return self.hashes[net]

    def endpoints(self):
        points = {}
        for name in self.sequential:
            cell, pins = self.netlist.instances[name]
            for pin, bit in pins.items():
                if self.driver.get(self.find(bit)) == (name, pin):
                    continue
                points[(self.register(name), pin)] = self.find(bit)
        for bit in self.netlist.outputs:
            points[("", bit)] = self.find(bit)
        return points


def proved_equal(table, pairs, work):
    """For each (old, new) pair of hashes, whether z3 proves the two functions equal"""
    keys = {value: key for key, value in table.items()}
    defined = set()
    lines = ["(set-option :timeout 30000)"]

    def define(root):
        stack = [root]
        while stack:
            node = stack[-1]
            if node in defined:
                stack.pop()
                continue
            key = keys[node]
            if key[0] == "tree":
                children = list(key[2])
            elif key[0] == "gate":
                children = [h for _, h in key[3]]
            else:
                children = []
            pending = [c for c in children if c not in defined]
            if pending:
                stack.extend(pending)
                continue
            name = f"h{node}"
            if key[0] == "constant":
                value = "true" if key[1] == "1'b1" else "false"
                lines.append(f"(define-fun {name} () Bool {value})")
            elif key[0] in ("input", "output", "undriven"):
                lines.append(f"(declare-const {name} Bool)")
            elif key[0] == "tree":
                operator = {"$_AND_": "and", "$_OR_": "or", "$_XOR_": "xor"}[key[1]]
                terms = " ".join(f"h{c}" for c in key[2])
                if not key[2]:
                    body = "false" if operator != "and" else "true"
                elif len(key[2]) == 1:
                    body = terms
                else:
                    body = f"({operator} {terms})"
                lines.append(f"(define-fun {name} () Bool {body})")
            else:
                function, inputs = key[1], dict(key[3])
                forms = {
                    "$_NOT_": lambda i: f"(not h{i['A']})",
                    "$_MUX_": lambda i: f"(ite h{i['S']} h{i['B']} h{i['A']})",
                    "$_NMUX_": lambda i: f"(not (ite h{i['S']} h{i['B']} h{i['A']}))",
                    "$_NAND_": lambda i: f"(not (and h{i['A']} h{i['B']}))",
                    "$_NOR_": lambda i: f"(not (or h{i['A']} h{i['B']}))",
                    "$_XNOR_": lambda i: f"(not (xor h{i['A']} h{i['B']}))",
                    "$_ANDNOT_": lambda i: f"(and h{i['A']} (not h{i['B']}))",
                    "$_ORNOT_": lambda i: f"(or h{i['A']} (not h{i['B']}))",
                }
                if function not in forms:
                    fail(f"no formula for {function}")
                lines.append(f"(define-fun {name} () Bool {forms[function](inputs)})")
            defined.add(node)
            stack.pop()

    for old_hash, new_hash in pairs:
        define(old_hash)
        define(new_hash)
        lines.append(f"(push 1)(assert (not (= h{old_hash} h{new_hash})))(check-sat)(pop 1)")
    path = os.path.join(work, "patch_cones.smt2")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        fail(f"z3 gave {len(answers)} answers for {len(pairs)} queries: {result.stdout[:200]} {result.stderr[:200]}")
    return [a == "unsat" for a in answers]


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
STATEMENT = re.compile(r"^  ([A-Za-z_][A-Za-z0-9_$]*) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) \($")


def verilog_name(name):
    return name if SIMPLE.match(name) else f"\\{name} "


def write_synth(old, rewired, added, old_path, path):
    """The start's synthesized netlist with the patch's edits: the changed endpoints rewired to
    the copied cones, the copies added, and the gates left driving nothing removed"""
    netlist = old.netlist

    def bit_text(bit):
        if bit.startswith("1'b"):
            return bit
        if bit == "x":
            return "1'bx"
        match = re.match(r"^(.*)\[(\d+)\]$", bit)
        if match and match.group(1) in netlist.vectors:
            return f"{verilog_name(match.group(1))}[{match.group(2)}]"
        return verilog_name(bit)

    def statement(cell, name, pins):
        groups = {}
        for pin, bit in pins.items():
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            if match:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = bit
            else:
                groups.setdefault(pin, {})[None] = bit
        connections = []
        for base, bits in groups.items():
            if None in bits:
                connections.append(f"    .{base}({bit_text(bits[None])})")
            else:
                if sorted(bits) != list(range(max(bits) + 1)):
                    fail(f"instance {name}: pin {base} has gaps")
                connections.append(f"    .{base}({{{', '.join(bit_text(bits[i]) for i in range(max(bits), -1, -1))}}})")
        return [f"  {cell} {verilog_name(name)} ("] + [",\n".join(connections)] + ["  );"]

    by_register = {}
    for name in old.sequential:
        by_register.setdefault(old.register(name), name)
    instances = {name: (cell, dict(pins)) for name, (cell, pins) in netlist.instances.items()}
    outputs = {name: set(old.output_pins[name]) for name in instances}
    modified = set()
    queue = []
    for register, pin, source in rewired:
        name = by_register.get(register)
        if name is None or pin not in instances[name][1]:
            fail(f"register {register} pin {pin} is not in the start's synthesized netlist")
        queue.append(old.find(instances[name][1][pin]))
        instances[name][1][pin] = source
        modified.add(name)
    for name, (cell, pins) in added.items():
        instances[name] = (cell, pins)
        outputs[name] = {pin for pin, bit in pins.items() if bit.startswith("patch_net_")}
    loads = Counter()
    for name, (cell, pins) in instances.items():
        for pin, bit in pins.items():
            if pin not in outputs[name]:
                loads[old.find(bit)] += 1
    for bit in netlist.outputs:
        loads[old.find(bit)] += 1
    removed = set()
    while queue:
        net = queue.pop()
        if loads[net] > 0:
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == "" or driver[0] in old.sequential or driver[0] in removed:
            continue
        name = driver[0]
        cell, pins = instances[name]
        if any(loads[old.find(pins[pin])] > 0 for pin in outputs[name]):
            continue
        removed.add(name)
        for pin, bit in pins.items():
            if pin not in outputs[name]:
                loads[old.find(bit)] -= 1
                queue.append(old.find(bit))

    lines = open(old_path).read().split("\n")
    result = ["// Generated by flow/patch_cones.py: the start's synthesized netlist with the patch's cones"]
    found = 0
    index = 0
    header = None
    while index < len(lines):
        line = lines[index]
        match = STATEMENT.match(line)
        if header is None and line.startswith("module "):
            header = False
        if header is False and line.rstrip().endswith(");"):
            # the copies' nets are declared ahead of every use
            header = True
            result.append(line)
            result.extend(f"  wire {verilog_name(bit)};" for name in sorted(added)
                          for pin, bit in sorted(added[name][1].items()) if pin in outputs[name])
            index += 1
            continue
        if line == "endmodule":
            if not header:
                fail(f"no module header in {old_path}")
            for name in sorted(added):
                result.extend(statement(added[name][0], name, added[name][1]))
            result.extend(lines[index:])
            break
        if not match:
            result.append(line)
            index += 1
            continue
        name = bare(match.group(2).rstrip())
        if name not in instances:
            fail(f"statement of an unknown instance {name} at line {index + 1}")
        found += 1
        end = index
        while lines[end] != "  );":
            end += 1
        if name in removed:
            while result and result[-1].startswith("  (*"):
                result.pop()
        elif name in modified:
            result.extend(statement(instances[name][0], name, instances[name][1]))
        else:
            result.extend(lines[index:end + 1])
        index = end + 1
    if found != len(netlist.instances):
        fail(f"{found} instance statements in {old_path}, {len(netlist.instances)} instances parsed")
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(result))
    os.replace(path + ".part", path)
    print(f"patch_cones: synthesized netlist: {len(modified)} instances rewired, {len(added)} added, "
          f"{len(removed)} removed as dead")


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["FC_START"])
    block = db.getChip().getBlock()

    table = {}

    def pair(old, new, kind):
        # Registers that synthesis leaves unnamed (_NNN_) are paired in the order of their numbers
        unnamed = [sorted((n for n in s.sequential if re.match(r"^_\d+_$", n)), key=lambda n: int(n.strip("_")))
                   for s in (old, new)]
        if len(unnamed[0]) != len(unnamed[1]) or any(old.netlist.instances[a][0] != new.netlist.instances[b][0]
                                                     for a, b in zip(*unnamed)):
            fail(f"unnamed registers of the {kind} netlists differ: {len(unnamed[0])} old, {len(unnamed[1])} new")
        new.renamed = dict(zip(unnamed[1], unnamed[0]))
        old_points = old.endpoints()
        new_points = new.endpoints()
        added = sorted(set(new_points) - set(old_points))
        removed = sorted(set(old_points) - set(new_points))
        if added or removed:
            fail(f"endpoints of the {kind} netlists differ: {len(added)} only in the new (such as {added[:3]}), "
                 f"{len(removed)} only in the old (such as {removed[:3]})")
        print(f"patch_cones: {kind} netlists, {len(new_points)} endpoints, {len(unnamed[0])} unnamed registers paired")
        return old_points, new_points

    old_generic = Structure(Netlist(os.environ["FC_OLD_GENERIC"]), table, db)
    new_generic = Structure(Netlist(os.environ["FC_NEW_GENERIC"]), table, db)
    old_points, new_points = pair(old_generic, new_generic, "generic")
    differ = sorted(point for point, net in new_points.items()
                    if new_generic.hash(net) != old_generic.hash(old_points[point]))
    # A cone that differs only in structure is proved equal and left as it is
    proofs = proved_equal(table, [(old_generic.hash(old_points[p]), new_generic.hash(new_points[p])) for p in differ],
                          os.path.dirname(os.path.abspath(os.environ["FC_REPORT"])))
    changed = [point for point, equal in zip(differ, proofs) if not equal]
    print(f"patch_cones: {len(differ)} generic endpoints differ in structure, {len(differ) - len(changed)} of them "
          f"proved equal in function")
    unnamed_changed = [point for point in changed if re.match(r"^_\d+_$", point[0])]
    if unnamed_changed:
        fail(f"unnamed registers changed: {unnamed_changed}")

    old = Structure(Netlist(os.environ["FC_OLD_NETLIST"]), table, db)
    new = Structure(Netlist(os.environ["FC_NEW_NETLIST"]), table, db)
    old_points, new_points = pair(old, new, "mapped")
    missing = [point for point in changed if point not in new_points]
    if missing:
        fail(f"changed endpoints not in the mapped netlist: {missing[:5]}")
    # Each function's nets in the old netlist, the gates ahead of the buffers first
    old_by_hash = defaultdict(list)
    for net in list(old.driver):
        old_by_hash[old.hash(net)].append(net)
    for nets in old_by_hash.values():
        nets.sort(key=lambda n: old.driver[n][0] != "" and function_of(old.netlist.instances[old.driver[n][0]][0])
                  in BUFFERS)
    if not changed:
        fail("no endpoint changed")

    sequential = {}
    for inst in block.getInsts():
        sequential.setdefault(register_name(inst.getName().replace("\\", "")), inst)

    changes = []
    created_nets = {}
    synth_nets = {}
    synth_added = {}
    touched = {}
    counts = {"copied": 0, "reused": 0}

    def db_net_of_old(net):
        """The start database's net for a net of the old netlist, or None"""
        driver = old.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "":
            bterm = block.findBTerm(pin)
            return bterm.getNet() if bterm else None
        inst = block.findInst(db_name(name))
        if inst is None:
            return None
        # resized in the flow: the same function in another size or flavour
        # (a register got its scan twin)
        if name not in old.sequential and function_of(old.netlist.instances[name][0]) != function_of(inst.getMaster().getName()):
            return None
        iterm = inst.findITerm(pin)
        return iterm.getNet() if iterm else None

    def db_net(net):
        """The database net that carries a net of the new netlist, copying gates where needed"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in created_nets:
                stack.pop()
                continue
            if current.startswith("1'b"):
                tie = "TIEHIx1_ASAP7_75t_R" if current == "1'b1" else "TIELOx1_ASAP7_75t_R"
                inst = odb.dbInst_create(block, db.findMaster(tie), f"patch_tie_{current[-1]}")
                output = odb.dbNet_create(block, f"patch_net_tie_{current[-1]}")
                inst.findITerm("H" if current == "1'b1" else "L").connect(output)
                touched[output.getName()] = output
                changes.append(f"added {inst.getName()} {tie}")
                counts["copied"] += 1
                created_nets[current] = output
                synth_nets[current] = current
                stack.pop()
                continue
            found = None
            for same in old_by_hash.get(new.hash(current), []):
                found = db_net_of_old(same)
                if found is not None:
                    break
            if found is not None:
                created_nets[current] = found
                synth_nets[current] = same
                counts["reused"] += 1
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "" or driver[0] in new.sequential:
                fail(f"net {current} of the new netlist has no counterpart in the start database")
            name, pin = driver
            cell, pins = new.netlist.instances[name]
            inputs = [(p, new.find(b)) for p, b in pins.items() if p not in new.output_pins[name]]
            missing = [n for _, n in inputs if n not in created_nets]
            if missing:
                stack.extend(missing)
                continue
            inst = block.findInst(f"patch_{name}")
            if inst is None:
                inst = odb.dbInst_create(block, db.findMaster(cell), f"patch_{name}")
                if inst is None:
                    fail(f"cannot create patch_{name}")
                for p, n in inputs:
                    inst.findITerm(p).connect(created_nets[n])
                    touched[created_nets[n].getName()] = created_nets[n]
                changes.append(f"added {inst.getName()} {cell}")
                counts["copied"] += 1
            output = odb.dbNet_create(block, f"patch_net_{name}_{pin}")
            inst.findITerm(pin).connect(output)
            touched[output.getName()] = output
            created_nets[current] = output
            if f"patch_{name}" not in synth_added:
                synth_added[f"patch_{name}"] = (cell, {p: synth_nets[n] for p, n in inputs})
            synth_added[f"patch_{name}"][1][pin] = output.getName()
            synth_nets[current] = output.getName()
            stack.pop()
        return created_nets[net]

    disconnected = []
    synth_rewired = []
    for point in changed:
        register, pin = point
        source = db_net(new_points[point])
        synth_rewired.append((register, pin, synth_nets[new.find(new_points[point])]))
        if register == "":
            fail(f"output port {pin} changed; the patch does not rewire ports")
        inst = sequential.get(register)
        if inst is None:
            fail(f"register {register} is not in the start database")
        iterm = inst.findITerm(pin)
        previous = iterm.getNet()
        if previous is not None and previous.getName() == source.getName():
            continue
        iterm.disconnect()
        iterm.connect(source)
        touched[source.getName()] = source
        if previous is not None:
            touched[previous.getName()] = previous
            disconnected.append(previous)
        changes.append(f"rewired {inst.getName()}/{pin} from {previous.getName() if previous else '-'} to {source.getName()}")

    # DEAD GATES
    removed_cells = 0
    queue = [net.getName() for net in disconnected]
    while queue:
        net = block.findNet(queue.pop())
        if net is None or net.isSpecial() or net.getBTerms():
            continue
        drivers = [t for t in net.getITerms() if t.getIoType() == "OUTPUT"]
        loads = [t for t in net.getITerms() if t.getIoType() != "OUTPUT"]
        if loads:
            continue
        for iterm in drivers:
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or master.getType() != "CORE" or master.findMTerm("CLK") is not None:
                continue
            inputs = [t.getNet().getName() for t in inst.getITerms() if t.getIoType() == "INPUT"
                      and t.getNet() is not None and not t.getNet().isSpecial()]
            changes.append(f"removed {inst.getName()} {master.getName()}")
            odb.dbInst_destroy(inst)
            removed_cells += 1
            queue.extend(inputs)
        if not net.getITerms():
            name = net.getName()
            changes.append(f"removed net {name}")
            odb.dbNet_destroy(net)
            touched.pop(name, None)
        else:
            touched[net.getName()] = net

    live = sorted(name for name in touched if block.findNet(name) is not None)
    with open(os.environ["FC_NETS"], "w") as handle:
        handle.write("\n".join(live) + "\n")
    with open(os.environ["FC_CHANGES"], "w") as handle:
        handle.write("\n".join(changes) + "\n")
    summary = [
        f"changed endpoints: {len(changed)}",
        *[f"  {register}/{pin}" for register, pin in changed],
        f"cells copied from the new netlist: {counts['copied']}",
        f"nets taken from the start database: {counts['reused']}",
        f"cells removed as dead: {removed_cells}",
        f"nets whose pins changed: {len(live)}",
    ]
    with open(os.environ["FC_REPORT"], "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(f"patch_cones: {line}" for line in summary))
    write_synth(old, synth_rewired, synth_added, os.environ["FC_OLD_NETLIST"], os.environ["FC_SYNTH"])
    odb.write_db(db, os.environ["FC_OUTPUT"])


main()
