#!/usr/bin/env python3
import argparse
import re
import sys


def groups(text):
    """Yield (kind, name, body) for every top-level group in text."""
    position = 0
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def attribute(body, name):
    match = re.search(r'\b%s\s*:\s*"?([^";]*)"?\s*;' % name, own_text(body))
    return match.group(1).strip() if match else None


def own_text(body):
    """The attributes of a group, without those of its subgroups."""
    kept = []
    depth = 0
    for char in body:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return ''.join(kept)


# EXPRESSIONS
# Liberty's operators, highest first: ! and postfix ', ^, * & or a space, + |
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'^*&+|()~]", text)
        self.text = text
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError('unexpected %r in %r' % (self.peek(), self.text))
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def conjunction(self):
        terms = [self.exclusive()]
        while self.peek() in ('*', '&') or (self.peek() is not None and self.peek() not in ('+', '|', ')', '^')):
            if self.peek() in ('*', '&'):
                self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == '^':
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def unary(self):
        if self.peek() in ('!', '~'):
            self.take()
            return '~' + self.unary()
        result = self.primary()
        while self.peek() == "'":
            self.take()
            result = '~' + result
        return result

    def primary(self):
        token = self.take()
        if token == '(':
            inner = self.disjunction()
            if self.take() != ')':
                raise ValueError('unbalanced %r' % self.text)
            return '(' + inner + ')'
        if token in ('0', '1'):
            return "1'b" + token
        if token is None or not re.match(r'[A-Za-z_]', token):
            raise ValueError('unexpected %r in %r' % (token, self.text))
        return token


def verilog(text):
    return Expression(text).parse()


def edge_of(condition):
    """Sensitivity and test of an asynchronous clear or preset such as RESET_B'."""
    match = re.fullmatch(r"\s*(?:!\s*(\w+)|(\w+)\s*')\s*", condition)
    if match:
        pin = match.group(1) or match.group(2)
        return 'negedge ' + pin, '!' + pin
    match = re.fullmatch(r'\s*(\w+)\s*', condition)
    if match:
        return 'posedge ' + match.group(1), match.group(1)
    raise ValueError('asynchronous condition %r' % condition)


# CELLS
# Models keep the cells' own pin names, so that the toggles of a netlist
# simulation land on the pins that the power analysis reads.
def model(name, body):
    pins = []
    functions = {}
    storage = None
    gating = attribute(body, 'clock_gating_integrated_cell')
    for kind, label, inner in groups(body):
        if kind == 'pin':
            direction = attribute(inner, 'direction')
            if direction in ('input', 'output', 'inout'):
                pins.append((label, direction))
                function = attribute(inner, 'function') or attribute(inner, 'state_function')
                if direction == 'output' and function:
                    functions[label] = function
        elif kind in ('ff', 'latch') and storage is None:
            storage = (kind, [part.strip() for part in label.split(',')], inner)

    lines = ['module %s (%s);' % (name, ', '.join('%s %s' % (direction, pin) for pin, direction in pins))]

    if gating:
        # Integrated clock gate: a latch open while CLK is low, ANDed with CLK
        enable = 'GATE | SCE' if 'precontrol' in gating else 'GATE'
        output = [pin for pin, direction in pins if direction == 'output'][0]
        lines += ['  reg int_GATE;',
                  '  always_latch if (!CLK) int_GATE = %s;' % enable,
                  '  assign %s = CLK & int_GATE;' % output]
    else:
        if storage:
            kind, states, inner = storage
            state = states[0]
            lines.append('  reg %s;' % state)
            if len(states) > 1 and any(states[1] in function for function in functions.values()):
                lines.append('  wire %s = ~%s;' % (states[1], state))
            clear = attribute(inner, 'clear')
            preset = attribute(inner, 'preset')
            if kind == 'ff':
                sensitivity = ['posedge ' + attribute(inner, 'clocked_on')]
                branches = []
                for condition, value in ((clear, "1'b0"), (preset, "1'b1")):
                    if condition:
                        edge, test = edge_of(condition)
                        sensitivity.append(edge)
                        branches.append((test, value))
                lines.append('  always @(%s)' % ' or '.join(sensitivity))
                for position, (test, value) in enumerate(branches):
                    lines.append('    %sif (%s) %s <= %s;' % ('else ' if position else '', test, state, value))
                lines.append('    %s%s <= %s;' % ('else ' if branches else '', state,
                                                  verilog(attribute(inner, 'next_state'))))
            else:
                tests = []
                for condition, value in ((clear, "1'b0"), (preset, "1'b1")):
                    if condition:
                        tests.append((verilog(condition), value))
                tests.append((verilog(attribute(inner, 'enable')), verilog(attribute(inner, 'data_in'))))
                lines.append('  always_latch')
                for position, (test, value) in enumerate(tests):
                    lines.append('    %sif (%s) %s = %s;' % ('else ' if position else '', test, state, value))
        for pin, function in functions.items():
            lines.append('  assign %s = %s;' % (pin, verilog(function)))
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('liberty')
    parser.add_argument('output')
    arguments = parser.parse_args()

    with open(arguments.liberty) as handle:
        text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
    text = text.replace('\\\n', ' ')
    library = next(groups(text))[2]

    models = []
    for kind, name, body in groups(library):
        if kind == 'cell':
            models.append(model(name, body))
    if not models:
        sys.exit('no cells in %s' % arguments.liberty)

    with open(arguments.output, 'w') as handle:
        handle.write('`timescale 1ns/1ps\n\n' + '\n\n'.join(models) + '\n')
    print('%d cell models from %s' % (len(models), arguments.liberty))


if __name__ == '__main__':
    main()
