#!/usr/bin/env python3
# ============================================================================
# gen_lowentropy_rtl.py   Writes the low-entropy table decoder RTL
# ============================================================================

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from lowentropy_tables import CODES, FLUSH

# ============================================================================
# Field sizes
# ============================================================================

WINDOW_BITS = 21
LENGTH_BITS = 5
FLUSH_BITS  = 4
ESCAPE_CODE = 15
MODULE      = "hsd_lowentropy_table"


def symbols(tail):
    return [ESCAPE_CODE if c == "X" else int(c, 16) for c in tail]


def split_entry(zeros, tail):
    """Symbol taken when the codeword is read, and the symbols left pending."""
    tail = symbols(tail)
    if tail:
        return tail[-1], zeros, tail[:-1]
    return 0, zeros - 1, []


def bits_for(value):
    return max(1, value.bit_length())


def mask(bits):
    value = 0
    for n, bit in enumerate(bits):
        value |= bit << n
    return value


class Store:
    """Sizes of one code's pending codeword store."""

    def __init__(self, code):
        self.rests = [split_entry(z, t) for z, t, _, _ in CODES[code]]
        self.flush = [(z, symbols(t)) for z, t, _, _ in FLUSH[code]]
        tails = [r for _, _, r in self.rests] + [t for _, t in self.flush]
        pending = set(s for t in tails for s in t) | {0}
        # A pending symbol is never an escape, so escapes only follow a
        # codeword that was just read
        assert ESCAPE_CODE not in pending, code
        self.symbols = max(len(t) for t in tails)
        self.symbol_bits = bits_for(max(pending))
        self.zero_bits = bits_for(max([z for _, z, _ in self.rests] + [z for z, _ in self.flush]))
        self.length_bits = bits_for(self.symbols)
        self.tail_bits = self.symbols * self.symbol_bits

    def pack(self, tail):
        """Pending tail with its last symbol in the lowest field."""
        value = 0
        for n, symbol in enumerate(reversed(tail)):
            value |= symbol << (self.symbol_bits * n)
        return value


# ============================================================================
# Verilog text
# ============================================================================

def or_field(lines, name, hits, width, values, index=True):
    count = len(values)
    for b in range(width):
        m = mask([(v >> b) & 1 for v in values])
        if m == 0:
            expr = "1'b0"
        else:
            expr = "|(%s & %d'h%x)" % (hits, count, m)
        target = "%s[%d]" % (name, b) if index else name
        lines.append("        assign %-22s = %s;" % (target, expr))


def match_lines(lines, hits, entries):
    count = len(entries)
    wire(lines, count, hits)
    lines.append("")
    for n, (_, _, length, value) in enumerate(entries):
        lines.append("        assign %s[%d] = window[%d:0] == %d'h%x;" % (
            hits, n, length - 1, length, value))
    lines.append("")


def wire(lines, width, name):
    lines.append("        wire %-8s %s;" % ("[%d:0]" % (width - 1), name))


def reg(lines, width, name):
    lines.append("        reg  %-8s %s;" % ("[%d:0]" % (width - 1), name))


def store_lines(lines, store):
    zb = store.zero_bits
    tb = store.tail_bits
    lb = store.length_bits
    sb = store.symbol_bits
    has_tail = store.symbols > 0

    # Registers
    reg(lines, zb, "zeros")
    reg(lines, zb, "zeros_d")
    if has_tail:
        reg(lines, tb, "tail")
        reg(lines, tb, "tail_d")
        reg(lines, lb, "tail_length")
        reg(lines, lb, "tail_length_d")
        reg(lines, sb, "next")
    lines.append("        reg  %-8s %s;" % ("", "held"))
    lines.append("")

    # Next state
    lines.append("        always @(*) begin")
    lines.append("            zeros_d       = zeros;")
    if has_tail:
        lines.append("            tail_d        = tail;")
        lines.append("            tail_length_d = tail_length;")
    lines.append("            if (load_flush) begin")
    lines.append("                zeros_d       = flush_zeros;")
    if has_tail:
        lines.append("                tail_d        = flush_tail;")
        lines.append("                tail_length_d = flush_tail_length;")
    lines.append("            end else if (step && !held) begin")
    lines.append("                zeros_d       = rest_zeros;")
    if has_tail:
        lines.append("                tail_d        = rest_tail;")
        lines.append("                tail_length_d = rest_tail_length;")
        lines.append("            end else if (step && tail_length != %d'd0) begin" % lb)
        lines.append("                tail_d        = tail >> %d;" % sb)
        lines.append("                tail_length_d = tail_length - %d'd1;" % lb)
    lines.append("            end else if (step) begin")
    lines.append("                zeros_d       = zeros - %d'd1;" % zb)
    lines.append("            end")
    lines.append("        end")
    lines.append("")

    # Registers with reset
    lines.append("        always @(posedge clk or negedge rst_n) begin")
    lines.append("            if (!rst_n) begin")
    lines.append("                zeros       <= %d'd0;" % zb)
    if has_tail:
        lines.append("                tail        <= %d'd0;" % tb)
        lines.append("                tail_length <= %d'd0;" % lb)
        lines.append("                next        <= %d'd0;" % sb)
    lines.append("                held        <= 1'b0;")
    lines.append("            end else if (load_flush || step) begin")
    lines.append("                zeros       <= zeros_d;")
    if has_tail:
        lines.append("                tail        <= tail_d;")
        lines.append("                tail_length <= tail_length_d;")
        lines.append("                next        <= tail_length_d != %d'd0 ? tail_d[%d:0] : %d'd0;"
                     % (lb, sb - 1, sb))
        lines.append("                held        <= tail_length_d != %d'd0 || zeros_d != %d'd0;"
                     % (lb, zb))
    else:
        lines.append("                held        <= zeros_d != %d'd0;" % zb)
    lines.append("            end")
    lines.append("        end")
    lines.append("")
    lines.append("        assign pending                = held;")
    if not has_tail:
        lines.append("        assign next_symbol            = 4'd0;")
    elif sb < 4:
        lines.append("        assign next_symbol            = {%d'd0, next};" % (4 - sb))
    else:
        lines.append("        assign next_symbol            = next;")


def code_block(code):
    entries = CODES[code]
    flush = FLUSH[code]
    store = Store(code)
    has_tail = store.symbols > 0
    lines = []
    lines.append("    if (CODE == %d) begin : code_%d" % (code, code))
    lines.append("")

    # Code table
    lines.append("        // Code table")
    match_lines(lines, "code_hit", entries)
    taken = store.rests
    or_field(lines, "code_length", "code_hit", LENGTH_BITS, [e[2] for e in entries])
    or_field(lines, "code_symbol", "code_hit", 4, [s for s, _, _ in taken])
    escape = [(1 << e[2]) if s == ESCAPE_CODE else 0 for e, (s, _, _) in zip(entries, taken)]
    or_field(lines, "code_escape", "code_hit", WINDOW_BITS + 1, escape)
    reach = max(e[2] for e, (s, _, _) in zip(entries, taken) if s == ESCAPE_CODE)
    # The decoder's window check bounds a codeword without escape by reach + 1
    assert max(e[2] for e in entries) <= reach + 1, "code %d outgrows its escape reach" % code
    lines.append("        assign %-22s = %d'd%d;" % ("escape_reach", LENGTH_BITS, reach))
    lines.append("")

    # Flush table
    lines.append("        // Flush table")
    match_lines(lines, "flush_hit", flush)
    or_field(lines, "flush_length", "flush_hit", FLUSH_BITS, [e[2] for e in flush])
    lines.append("")

    # Pending codeword fields
    lines.append("        // Symbols left pending")
    wire(lines, store.zero_bits, "rest_zeros")
    wire(lines, store.zero_bits, "flush_zeros")
    if has_tail:
        wire(lines, store.tail_bits, "rest_tail")
        wire(lines, store.length_bits, "rest_tail_length")
        wire(lines, store.tail_bits, "flush_tail")
        wire(lines, store.length_bits, "flush_tail_length")
    lines.append("")
    or_field(lines, "rest_zeros", "code_hit", store.zero_bits, [z for _, z, _ in taken])
    or_field(lines, "flush_zeros", "flush_hit", store.zero_bits, [z for z, _ in store.flush])
    if has_tail:
        or_field(lines, "rest_tail", "code_hit", store.tail_bits,
                 [store.pack(r) for _, _, r in taken])
        or_field(lines, "rest_tail_length", "code_hit", store.length_bits,
                 [len(r) for _, _, r in taken])
        or_field(lines, "flush_tail", "flush_hit", store.tail_bits,
                 [store.pack(t) for _, t in store.flush])
        or_field(lines, "flush_tail_length", "flush_hit", store.length_bits,
                 [len(t) for _, t in store.flush])
    lines.append("")

    # Pending codeword store
    lines.append("        // Pending codeword")
    store_lines(lines, store)
    lines.append("    end")
    return lines


def complete(entries):
    """Reversed codewords form a complete prefix code, so every window matches."""
    words = [tuple((v >> k) & 1 for k in range(n)) for _, _, n, v in entries]
    for a in words:
        for b in words:
            assert a is b or a != b[:len(a)]
    return sum(2 ** (WINDOW_BITS - len(w)) for w in words) == 2 ** WINDOW_BITS


def check_tables():
    for code, (entries, flush) in enumerate(zip(CODES, FLUSH)):
        assert complete(entries) and complete(flush), code
        for z, tail, length, value in entries:
            assert length <= WINDOW_BITS and value < (1 << length)
        for z, tail, length, value in flush:
            assert length < (1 << FLUSH_BITS)


def verilog():
    check_tables()
    name = MODULE + ".v"
    rule = "// " + "=" * 76
    out = [
        rule,
        "// %s   Low-entropy code table and pending codeword" % name,
        rule,
        "// Generated by model/gen_lowentropy_rtl.py from model/lowentropy_tables.py.",
        "// Do not edit: change the generator or the tables and run it again.",
        "",
        "module %s #(" % MODULE,
        "    parameter CODE = 0",
        ") (",
        "    input  wire        clk,",
        "    input  wire        rst_n,",
        "    input  wire [%d:0] window," % (WINDOW_BITS - 1),
        "",
        "    // Code table, read backwards",
        "    output wire [%d:0]  code_length," % (LENGTH_BITS - 1),
        "    output wire [3:0]  code_symbol,",
        "    output wire [%d:0] code_escape," % WINDOW_BITS,
        "    output wire [%d:0]  escape_reach," % (LENGTH_BITS - 1),
        "",
        "    // Flush table",
        "    output wire [%d:0]  flush_length," % (FLUSH_BITS - 1),
        "",
        "    // Pending codeword",
        "    input  wire        step,",
        "    input  wire        load_flush,",
        "    output wire        pending,",
        "    output wire [3:0]  next_symbol",
        ");",
        "",
        "    generate",
    ]
    for code in range(len(CODES)):
        out.extend(code_block(code))
    out += ["    endgenerate", "", "endmodule", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=os.path.join(
        os.path.dirname(HERE), "rtl", MODULE + ".v"))
    args = parser.parse_args()
    with open(args.output, "w") as out:
        out.write(verilog())


if __name__ == "__main__":
    main()
