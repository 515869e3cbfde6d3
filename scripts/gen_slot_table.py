#!/usr/bin/env python3
"""Solver slot table generator"""

import argparse
import difflib
import math
import pathlib
import random
import sys

PRODUCTS_PER_SLOT = 56
COUNTS_CHECKED = range(6, 13)
MAX_CYCLES = 10
MAX_MULTIPLIERS = 12
MAX_PARTIALS = 4
ACCUMULATOR_WIDTH = 34

PACKAGE_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "pmon_slot_pkg.sv"

# Pipeline offsets in cycles from the operand select of a product. The
# accumulator takes the product 3 cycles after its select, its final value
# is read by the combining adder one cycle later, and the term register is
# readable the cycle after that.
ACCUMULATE_OFFSET = 3
PARTIAL_OFFSET = 4
TERM_OFFSET = 5

# Renormalization finds the shift in the cycle after the last M term is
# complete and loads N, d and t one cycle later.
RENORM_LOAD_OFFSET = 1
RENORM_READY_OFFSET = 2

# Operand sources, in the order of the source bus
SOURCES = (
    ["a11r", "a11i", "a12r", "a12i", "a21r", "a21i", "a22r", "a22i"]
    + ["b11r", "b11i", "b12r", "b12i", "b21r", "b21i", "b22r", "b22i"]
    + ["dr", "di", "n12r", "n12i", "n21r", "n21i"]
)
SOURCE = {name: index for index, name in enumerate(SOURCES)}
A_SOURCES = range(0, 16)
N_SOURCES = range(16, 22)

TERMS = ["m11r", "m11i", "m12r", "m12i", "m21r", "m21i", "m22r", "m22i",
         "p", "q", "r_re", "r_im", "s2_re", "s2_im"]
TERM = {name: index for index, name in enumerate(TERMS)}
M_TERMS = range(0, 8)
H_TERMS = range(8, 12)
S_TERMS = range(12, 14)

IDLE, LOAD_ADD, LOAD_SUBTRACT, ADD, SUBTRACT = range(5)


def complex_difference(term_re, term_im, left, right):
    """Products of X1 Y1 - X2 Y2 for complex entries named like 'b11'."""
    (x1, y1), (x2, y2) = left, right
    products = []
    for sign, x, y in ((+1, x1, y1), (-1, x2, y2)):
        products.append((TERM[term_re], +sign, x + "r", y + "r"))
        products.append((TERM[term_re], -sign, x + "i", y + "i"))
        products.append((TERM[term_im], +sign, x + "r", y + "i"))
        products.append((TERM[term_im], +sign, x + "i", y + "r"))
    return products


def slot_products():
    """All 56 products of a slot as (term, sign, x source, y source)."""
    m = []
    m += complex_difference("m11r", "m11i", ("b11", "a22"), ("b12", "a21"))
    m += complex_difference("m12r", "m12i", ("b12", "a11"), ("b11", "a12"))
    m += complex_difference("m21r", "m21i", ("b21", "a22"), ("b22", "a21"))
    m += complex_difference("m22r", "m22i", ("b22", "a11"), ("b21", "a12"))
    h = [
        ("p", +1, "a11r", "a11r"), ("p", +1, "a11i", "a11i"),
        ("p", +1, "a21r", "a21r"), ("p", +1, "a21i", "a21i"),
        ("q", +1, "a12r", "a12r"), ("q", +1, "a12i", "a12i"),
        ("q", +1, "a22r", "a22r"), ("q", +1, "a22i", "a22i"),
        ("r_re", +1, "a11r", "a12r"), ("r_re", +1, "a11i", "a12i"),
        ("r_re", +1, "a21r", "a22r"), ("r_re", +1, "a21i", "a22i"),
        ("r_im", +1, "a11r", "a12i"), ("r_im", -1, "a11i", "a12r"),
        ("r_im", +1, "a21r", "a22i"), ("r_im", -1, "a21i", "a22r"),
    ]
    s = [
        ("s2_re", +1, "dr", "dr"), ("s2_re", -1, "di", "di"),
        ("s2_re", +1, "n12r", "n21r"), ("s2_re", -1, "n12i", "n21i"),
        ("s2_im", +1, "dr", "di"), ("s2_im", +1, "di", "dr"),
        ("s2_im", +1, "n12r", "n21i"), ("s2_im", +1, "n12i", "n21r"),
    ]
    m = sorted(m, key=lambda product: product[0])
    m = [(term, sign, SOURCE[x], SOURCE[y]) for term, sign, x, y in m]
    h = [(TERM[term], sign, SOURCE[x], SOURCE[y]) for term, sign, x, y in h]
    s = [(TERM[term], sign, SOURCE[x], SOURCE[y]) for term, sign, x, y in s]
    return m, h, s


class CheckError(Exception):
    pass


class Schedule:
    """Entries (multiplier, cycle, product) of one slot and derived timing."""

    def __init__(self, count, cycles, delay):
        self.count = count
        self.cycles = cycles
        self.delay = delay
        self.entries = []

    def derive(self):
        """Accumulator operations, partial sums and event cycles."""
        self.cells = {(m, c): product for m, c, product in self.entries}
        self.operation = {}
        self.partials = {term: [] for term in range(len(TERMS))}
        for m in range(self.count):
            run = None
            for c in range(self.cycles):
                cell = self.cells.get((m, c))
                if cell is None:
                    run = None
                    continue
                term, sign = cell[0], cell[1]
                if run is not None and run[0] == term:
                    self.operation[(m, c)] = ADD if sign > 0 else SUBTRACT
                    run[2] = c
                else:
                    self.operation[(m, c)] = LOAD_ADD if sign > 0 else LOAD_SUBTRACT
                    run = [term, m, c]
                    self.partials[term].append(run)
        for term in self.partials:
            self.partials[term] = sorted((m, end) for _, m, end in self.partials[term])

        # time of each term in its own slot's frame
        def offset(term):
            return self.delay * self.cycles if term in S_TERMS else 0

        self.first_end = {t: offset(t) + min(e for _, e in p) for t, p in self.partials.items() if p}
        self.last_end = {t: offset(t) + max(e for _, e in p) for t, p in self.partials.items() if p}
        self.renorm = max(self.last_end[t] for t in M_TERMS) + TERM_OFFSET
        self.output = max(self.last_end[t] for t in S_TERMS) + TERM_OFFSET

        # hold p, q, r and t only where one of them is gone before the output
        lifetimes = [self.term_lifetime(t) for t in H_TERMS]
        lifetimes.append((self.renorm + RENORM_READY_OFFSET,
                          self.renorm + RENORM_LOAD_OFFSET + self.cycles))
        if all(low <= self.output <= high for low, high in lifetimes):
            self.hold = -1
        else:
            self.hold = -1
            for hold in range(self.output - 1, self.output - self.cycles - 1, -1):
                if all(low <= hold <= high for low, high in lifetimes):
                    self.hold = hold
                    break
            if self.hold < 0:
                raise CheckError(f"{self.count} multipliers: no cycle to hold p, q, r and t")
        events = [self.delay, self.renorm // self.cycles, (self.output - 1) // self.cycles]
        if self.hold >= 0:
            events.append((self.hold - 1) // self.cycles)
        self.span = max(events)
        self.latency = self.output + 1

    def term_lifetime(self, term):
        """Cycles in which the term register holds its final value."""
        return (self.last_end[term] + TERM_OFFSET,
                self.first_end[term] + self.cycles + PARTIAL_OFFSET)


def place(count, cycles, delay, m_last):
    """Place one slot's products, or return None where the choice fails."""
    spare = count * (m_last + 1) - 32
    if spare < 0:
        return None
    s2_first = max(0, m_last + TERM_OFFSET + RENORM_READY_OFFSET - delay * cycles)
    if s2_first >= cycles:
        return None

    # take s2 cells from the latest usable cycle, keeping enough M cells
    for s2_last in range(s2_first, cycles):
        chosen = []
        budget = spare
        for c in range(s2_last, s2_first - 1, -1):
            for m in range(count - 1, -1, -1):
                if len(chosen) == 8:
                    break
                if c <= m_last:
                    if budget == 0:
                        break
                    budget -= 1
                chosen.append((m, c))
        if len(chosen) == 8:
            break
    else:
        return None

    m_products, h_products, s_products = slot_products()
    schedule = Schedule(count, cycles, delay)
    free = [(m, c) for c in range(cycles) for m in range(count) if (m, c) not in chosen]
    m_cells = free[:32]
    h_cells = free[32:48]
    if max(c for _, c in m_cells) > m_last:
        return None

    # fill each group's cells multiplier by multiplier, so one term stays on a multiplier
    for cells, products in ((m_cells, m_products), (h_cells, h_products), (chosen, s_products)):
        for (m, c), product in zip(sorted(cells), products):
            schedule.entries.append((m, c, product))
    try:
        schedule.derive()
    except CheckError:
        return None
    return schedule


def build(count):
    cycles = math.ceil(PRODUCTS_PER_SLOT / count)
    best = None
    for delay in (1, 2):
        for m_last in range(math.ceil(32 / count) - 1, cycles):
            schedule = place(count, cycles, delay, m_last)
            if schedule is None:
                continue
            widest = max(len(p) for p in schedule.partials.values())
            key = (schedule.latency, widest)
            if best is None or key < best[0]:
                best = (key, schedule)
    if best is None:
        raise CheckError(f"{count} multipliers: no schedule found")
    return best[1]


def check(schedule, rng):
    """Every rule of the slot table, or CheckError."""
    count, cycles = schedule.count, schedule.cycles
    name = f"{count} multipliers"

    # slot length
    if cycles != math.ceil(PRODUCTS_PER_SLOT / count):
        raise CheckError(f"{name}: slot of {cycles} cycles, not ceil(56/{count})")

    # every product exactly once, each cell in range
    m_products, h_products, s_products = slot_products()
    wanted = sorted(m_products + h_products + s_products)
    placed = []
    for m, c, product in schedule.entries:
        if not (0 <= m < count and 0 <= c < cycles):
            raise CheckError(f"{name}: cell ({m}, {c}) is outside the slot")
        placed.append(product)
    if sorted(placed) != wanted:
        missing = len(set(wanted) - set(placed))
        raise CheckError(f"{name}: {len(placed)} products placed, {missing} of the slot's "
                         f"{len(wanted)} missing")

    # no multiplier used twice in a cycle
    seen = set()
    for m, c, _ in schedule.entries:
        if (m, c) in seen:
            raise CheckError(f"{name}: multiplier {m} used twice in cycle {c}")
        seen.add((m, c))

    # partial sums: contiguous runs, each combined once
    for term, partials in schedule.partials.items():
        if not 1 <= len(partials) <= MAX_PARTIALS:
            raise CheckError(f"{name}: term {TERMS[term]} has {len(partials)} partial sums")
        covered = 0
        for m, end in partials:
            c = end
            while c >= 0 and schedule.cells.get((m, c), (None,))[0] == term:
                covered += 1
                if schedule.operation[(m, c)] in (LOAD_ADD, LOAD_SUBTRACT):
                    break
                c -= 1
        if covered != 4:
            raise CheckError(f"{name}: term {TERMS[term]} combines {covered} of 4 products")

    # values: each term from its partial sums against the formula
    for _ in range(200):
        operands = [rng.choice((-32768, 32767, 0, rng.randint(-32768, 32767))) for _ in SOURCES]
        for term in range(len(TERMS)):
            direct = sum(sign * operands[x] * operands[y]
                         for t, sign, x, y in wanted if t == term)
            total = 0
            for m, end in schedule.partials[term]:
                c, partial = end, 0
                while True:
                    _, sign, x, y = schedule.cells[(m, c)]
                    partial += sign * operands[x] * operands[y]
                    if schedule.operation[(m, c)] in (LOAD_ADD, LOAD_SUBTRACT):
                        break
                    c -= 1
                if not -(1 << (ACCUMULATOR_WIDTH - 1)) <= partial < (1 << (ACCUMULATOR_WIDTH - 1)):
                    raise CheckError(f"{name}: partial sum of {TERMS[term]} overflows")
                total += partial
            if total != direct:
                raise CheckError(f"{name}: term {TERMS[term]} sums to {total}, formula gives {direct}")

    # s2 reads N and d only while they hold this slot's values
    low = schedule.renorm + RENORM_READY_OFFSET
    high = schedule.renorm + RENORM_LOAD_OFFSET + cycles
    for (m, c), (term, _, x, y) in schedule.cells.items():
        if term in S_TERMS:
            when = schedule.delay * cycles + c
            if not low <= when <= high:
                raise CheckError(f"{name}: s2 product in cycle {c} reads N at {when}, "
                                 f"valid {low} to {high}")
        elif x in N_SOURCES or y in N_SOURCES:
            raise CheckError(f"{name}: term {TERMS[term]} reads N")

    # M terms stay put through renormalization
    for term in M_TERMS:
        low, high = schedule.term_lifetime(term)
        if not (low <= schedule.renorm and schedule.renorm + RENORM_LOAD_OFFSET <= high):
            raise CheckError(f"{name}: {TERMS[term]} changes before renormalization")

    # output and hold
    read = schedule.hold if schedule.hold >= 0 else schedule.output
    for term in H_TERMS:
        low, high = schedule.term_lifetime(term)
        if not low <= read <= high:
            raise CheckError(f"{name}: {TERMS[term]} not valid at cycle {read}")
    if schedule.hold >= 0 and not schedule.hold < schedule.output <= schedule.hold + cycles:
        raise CheckError(f"{name}: hold at {schedule.hold} does not last to {schedule.output}")
    for term in S_TERMS:
        low, high = schedule.term_lifetime(term)
        if not low <= schedule.output <= high:
            raise CheckError(f"{name}: {TERMS[term]} not valid at cycle {schedule.output}")


def corrupt(schedules, kind):
    """Damage the table of 8 multipliers in one way."""
    schedule = schedules[8]
    entries = schedule.entries
    if kind == "drop":
        del entries[5]
    elif kind == "sign":
        m, c, (term, sign, x, y) = entries[9]
        entries[9] = (m, c, (term, -sign, x, y))
    elif kind == "clash":
        entries[1] = (entries[0][0], entries[0][1], entries[1][2])
    elif kind == "early":
        schedule.delay = 0
    elif kind == "length":
        schedule.cycles += 1
    try:
        schedule.derive()
    except CheckError:
        pass


def build_all():
    schedules = {}
    for count in COUNTS_CHECKED:
        schedules[count] = build(count)
    return schedules


def check_all(schedules, quiet=False):
    rng = random.Random(1)
    for count, schedule in schedules.items():
        check(schedule, rng)
        if not quiet:
            widest = max(len(p) for p in schedule.partials.values())
            sources = max(len({product[port] for (m, _), product in schedule.cells.items() if m == multiplier})
                          for multiplier in range(count) for port in (2, 3))
            hold = "none" if schedule.hold < 0 else f"cycle {schedule.hold}"
            print(f"check {count:2d} multipliers: {schedule.cycles:2d} cycles a slot, "
                  f"s2 {schedule.delay} slot later, renormalize at {schedule.renorm}, "
                  f"hold {hold}, output at {schedule.output}, latency {schedule.latency}, "
                  f"up to {widest} partial sums a term and {sources} sources a port: ok")


def accepted(schedules):
    counts = []
    for count in sorted(schedules):
        shorter = all(schedules[count].cycles < schedules[other].cycles
                      for other in schedules if other < count)
        if shorter:
            counts.append(count)
        else:
            same = max(o for o in schedules if o < count and schedules[o].cycles == schedules[count].cycles)
            print(f"{count} multipliers give {schedules[count].cycles} cycles, no shorter than "
                  f"{same}: not accepted")
    return counts


def array_text(name, counts, rows, width):
    """A localparam int array, one line per innermost row."""
    lines = [f"  localparam int {name} [{len(counts)}]{''.join(f'[{w}]' for w in width)} = '{{"]
    for index, count in enumerate(counts):
        block = rows(count)
        inner = ",\n".join("      '{" + ", ".join(f"{v:3d}" for v in row) + "}" for row in block)
        tail = "," if index < len(counts) - 1 else ""
        lines.append(f"    // {count} multipliers")
        lines.append("    '{\n" + inner + f"\n    }}{tail}")
    lines.append("  };")
    return "\n".join(lines)


def package_text(schedules, counts):
    def cell_rows(field):
        def rows(count):
            schedule = schedules[count]
            table = []
            for m in range(MAX_MULTIPLIERS):
                row = []
                for c in range(MAX_CYCLES):
                    cell = schedule.cells.get((m, c)) if m < count else None
                    if field == "operation":
                        row.append(schedule.operation.get((m, c), IDLE) if cell else IDLE)
                    elif cell is None:
                        row.append(-1)
                    else:
                        row.append({"term": cell[0], "x": cell[2], "y": cell[3]}[field])
                table.append(row)
            return table
        return rows

    def partial_rows(field):
        def rows(count):
            table = []
            for term in range(len(TERMS)):
                partials = schedules[count].partials[term]
                row = [p[field] for p in partials] + [-1] * (MAX_PARTIALS - len(partials))
                table.append(row)
            return table
        return rows

    def scalar(name, attribute):
        values = ", ".join(str(getattr(schedules[c], attribute)) for c in counts)
        return f"  localparam int {name} [{len(counts)}] = '{{{values}}};"

    script = "scripts/gen_slot_table.py"
    out = []
    out.append("// Solver slot table")
    out.append(f"// Generated by {script}; edit the script, not this file.")
    out.append("")
    out.append("package pmon_slot_pkg;")
    out.append("")
    out.append(f"  localparam int COUNT_CHOICES = {len(counts)};")
    out.append(f"  localparam int MAX_MULTIPLIERS = {MAX_MULTIPLIERS};")
    out.append(f"  localparam int MAX_CYCLES = {MAX_CYCLES};")
    out.append(f"  localparam int SOURCE_COUNT = {len(SOURCES)};")
    out.append(f"  localparam int TERM_COUNT = {len(TERMS)};")
    out.append(f"  localparam int MAX_PARTIALS = {MAX_PARTIALS};")
    out.append(f"  localparam int ACCUMULATOR_WIDTH = {ACCUMULATOR_WIDTH};")
    out.append("")
    out.append("  // accumulator operations")
    for value, label in ((IDLE, "IDLE"), (LOAD_ADD, "LOAD_ADD"), (LOAD_SUBTRACT, "LOAD_SUBTRACT"),
                         (ADD, "ADD"), (SUBTRACT, "SUBTRACT")):
        out.append(f"  localparam int OPERATION_{label} = {value};")
    out.append("")
    out.append("  // operand sources")
    for index, source in enumerate(SOURCES):
        out.append(f"  localparam int SOURCE_{source.upper()} = {index};")
    out.append("")
    out.append("  // terms")
    for index, term in enumerate(TERMS):
        out.append(f"  localparam int TERM_{term.upper()} = {index};")
    out.append("")
    counts_text = ", ".join(str(c) for c in counts)
    out.append(f"  localparam int COUNTS [{len(counts)}] = '{{{counts_text}}};")
    out.append(scalar("SLOT_CYCLES", "cycles"))
    out.append("")
    out.append("  // event cycles from the first cycle of a slot's own frame")
    out.append(scalar("S2_DELAY", "delay"))
    out.append(scalar("RENORM_CYCLE", "renorm"))
    out.append(scalar("HOLD_CYCLE", "hold"))
    out.append(scalar("OUTPUT_CYCLE", "output"))
    out.append(scalar("FRAME_SPAN", "span"))
    out.append("")
    out.append("  // per multiplier and cycle, -1 where idle")
    grid = (MAX_MULTIPLIERS, MAX_CYCLES)
    out.append(array_text("OPERAND_X", counts, cell_rows("x"), grid))
    out.append("")
    out.append(array_text("OPERAND_Y", counts, cell_rows("y"), grid))
    out.append("")
    out.append(array_text("OPERATION", counts, cell_rows("operation"), grid))
    out.append("")
    out.append(array_text("PRODUCT_TERM", counts, cell_rows("term"), grid))
    out.append("")
    out.append("  // partial sums per term, by multiplier, -1 where unused")
    shape = (len(TERMS), MAX_PARTIALS)
    out.append(array_text("PARTIAL_MULTIPLIER", counts, partial_rows(0), shape))
    out.append("")
    out.append("  // cycle of the last product of each partial sum, in its frame")
    out.append(array_text("PARTIAL_END", counts, partial_rows(1), shape))
    out.append("")
    out.append(FUNCTIONS)
    out.append("endpackage")
    return "\n".join(out) + "\n"


FUNCTIONS = """\
  function automatic int count_index(int multiplier_count);
    for (int i = 0; i < COUNT_CHOICES; i++) begin
      if (COUNTS[i] == multiplier_count) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int slot_cycles(int multiplier_count);
    int index;
    index = count_index(multiplier_count);
    return index < 0 ? 0 : SLOT_CYCLES[index];
  endfunction

  function automatic int operand_source(int multiplier_count, int multiplier, int cycle, int port);
    int index;
    index = count_index(multiplier_count);
    return port == 0 ? OPERAND_X[index][multiplier][cycle] : OPERAND_Y[index][multiplier][cycle];
  endfunction

  // bit c is set where the port selects the source in cycle c
  function automatic int source_cycles(int multiplier_count, int multiplier, int port, int source);
    int mask;
    mask = 0;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      if (operand_source(multiplier_count, multiplier, c, port) == source) begin
        mask |= 1 << c;
      end
    end
    return mask;
  endfunction

  function automatic int operation_cycles(int multiplier_count, int multiplier, int operation);
    int index;
    int mask;
    index = count_index(multiplier_count);
    mask = 0;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      if (OPERATION[index][multiplier][c] == operation) begin
        mask |= 1 << c;
      end
    end
    return mask;
  endfunction

  function automatic int partial_multiplier(int multiplier_count, int term, int partial);
    return PARTIAL_MULTIPLIER[count_index(multiplier_count)][term][partial];
  endfunction

  function automatic int partial_end(int multiplier_count, int term, int partial);
    return PARTIAL_END[count_index(multiplier_count)][term][partial];
  endfunction

  // the term register restarts with the partial sums that end first
  function automatic int first_end(int multiplier_count, int term);
    int earliest;
    earliest = MAX_CYCLES;
    for (int j = 0; j < MAX_PARTIALS; j++) begin
      if (partial_multiplier(multiplier_count, term, j) >= 0 && partial_end(multiplier_count, term, j) < earliest) begin
        earliest = partial_end(multiplier_count, term, j);
      end
    end
    return earliest;
  endfunction

  function automatic bit single_group(int multiplier_count, int term);
    for (int j = 0; j < MAX_PARTIALS; j++) begin
      if (partial_multiplier(multiplier_count, term, j) >= 0 && partial_end(multiplier_count, term, j) != first_end(multiplier_count, term)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int renorm_cycle(int multiplier_count);
    return RENORM_CYCLE[count_index(multiplier_count)];
  endfunction

  function automatic int hold_cycle(int multiplier_count);
    return HOLD_CYCLE[count_index(multiplier_count)];
  endfunction

  function automatic int output_cycle(int multiplier_count);
    return OUTPUT_CYCLE[count_index(multiplier_count)];
  endfunction

  function automatic int frame_span(int multiplier_count);
    return FRAME_SPAN[count_index(multiplier_count)];
  endfunction
"""


def main():
    parser = argparse.ArgumentParser(description="Generate and check the solver slot table.")
    parser.add_argument("--check", action="store_true",
                        help="fail if the package differs from what would be generated")
    parser.add_argument("--corrupt", choices=["drop", "sign", "clash", "early", "length"],
                        help="damage the table of 8 multipliers before the checks")
    parser.add_argument("--self-test", action="store_true",
                        help="damage the table in each way and expect the checks to fail")
    parser.add_argument("--output", type=pathlib.Path, default=PACKAGE_PATH)
    args = parser.parse_args()

    # show that every kind of damage is caught
    if args.self_test:
        failures = 0
        for kind in ("drop", "sign", "clash", "early", "length"):
            schedules = build_all()
            corrupt(schedules, kind)
            try:
                check_all(schedules, quiet=True)
            except CheckError as error:
                print(f"self-test {kind}: caught: {error}")
                continue
            print(f"self-test {kind}: NOT caught")
            failures += 1
        print("self-test FAIL" if failures else "self-test PASS")
        return 1 if failures else 0

    print("building slot tables for 6 to 12 multipliers")
    schedules = build_all()
    if args.corrupt:
        print(f"damaging the table of 8 multipliers: {args.corrupt}")
        corrupt(schedules, args.corrupt)
    try:
        check_all(schedules)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    counts = accepted(schedules)
    print(f"accepted counts: {', '.join(str(c) for c in counts)}")
    text = package_text(schedules, counts)

    # compare with the committed package
    if args.check:
        current = args.output.read_text() if args.output.exists() else ""
        if current != text:
            diff = difflib.unified_diff(current.splitlines(), text.splitlines(),
                                        str(args.output), "generated", lineterm="", n=1)
            for line in list(diff)[:20]:
                print(line)
            print(f"FAIL: {args.output} differs from the generated table")
            return 1
        print(f"{args.output} matches the generated table")
        return 0

    args.output.write_text(text)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
