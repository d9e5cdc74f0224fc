import importlib.util
import os
import re
import sys
from pathlib import Path

# FEC_PACKAGE points the model at another copy of the package, to test other parameters
PACKAGE = Path(os.environ.get("FEC_PACKAGE", Path(__file__).resolve().parent.parent / "rtl" / "fec_pkg.sv"))

_DECLARATION = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);", re.MULTILINE)
_TOKEN = re.compile(r"\s*(?:(\d*'[hH][0-9a-fA-F_]+)|(\d+)|(\w+)|(>=|<=|==|!=|[-+*/()?:<>]))")


def _tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = _TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot parse {text!r} at {position}")
        position = match.end()
        hex_literal, number, name, operator = match.groups()
        if hex_literal:
            tokens.append(("num", int(hex_literal.split("'")[1][1:].replace("_", ""), 16)))
        elif number:
            tokens.append(("num", int(number)))
        elif name:
            tokens.append(("name", name))
        else:
            tokens.append(("op", operator))
    return tokens


class _Parser:
    # precedence climbing over the operators used in the package
    BINARY = {
        "*": 5, "/": 5,
        "+": 4, "-": 4,
        "<": 3, ">": 3, "<=": 3, ">=": 3,
        "==": 2, "!=": 2,
    }

    def __init__(self, tokens, names):
        self.tokens = tokens
        self.index = 0
        self.names = names

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, operator=None):
        token = self.peek()
        if operator is not None and token != ("op", operator):
            raise ValueError(f"expected {operator!r}, found {token}")
        self.index += 1
        return token

    def expression(self):
        condition = self.binary(0)
        if self.peek() == ("op", "?"):
            self.take("?")
            when_true = self.expression()
            self.take(":")
            when_false = self.expression()
            return when_true if condition else when_false
        return condition

    def binary(self, lowest):
        left = self.unary()
        while True:
            kind, operator = self.peek()
            if kind != "op" or self.BINARY.get(operator, -1) < lowest:
                return left
            self.take()
            right = self.binary(self.BINARY[operator] + 1)
            left = self.apply(operator, left, right)

    @staticmethod
    def apply(operator, left, right):
        if operator == "*":
            return left * right
        if operator == "/":
            if right == 0:
                raise ZeroDivisionError("division by zero in package expression")
            quotient = abs(left) // abs(right)
            return quotient if (left >= 0) == (right >= 0) else -quotient
        if operator == "+":
            return left + right
        if operator == "-":
            return left - right
        return int({
            "<": left < right, ">": left > right, "<=": left <= right,
            ">=": left >= right, "==": left == right, "!=": left != right,
        }[operator])

    def unary(self):
        kind, value = self.take()
        if kind == "num":
            return value
        if kind == "name":
            if value not in self.names:
                raise KeyError(f"{value} used before it is defined")
            return self.names[value]
        if value == "(":
            result = self.expression()
            self.take(")")
            return result
        if value == "-":
            return -self.unary()
        if value == "+":
            return self.unary()
        raise ValueError(f"unexpected token {value!r}")


def evaluate(text, names):
    parser = _Parser(_tokenize(text), names)
    result = parser.expression()
    if parser.index != len(parser.tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return result


def read(path=PACKAGE):
    source = Path(path).read_text()
    source = re.sub(r"//[^\n]*", "", source)
    names = {}
    for name, expression in _DECLARATION.findall(source):
        names[name] = evaluate(expression, names)
    return names


P = read()


def local_module(name):
    # the standard library has its own "code" module, which pytest loads first
    key = f"model_{name}"
    if key not in sys.modules:
        spec = importlib.util.spec_from_file_location(key, Path(__file__).with_name(f"{name}.py"))
        module = importlib.util.module_from_spec(spec)
        sys.modules[key] = module
        spec.loader.exec_module(module)
    return sys.modules[key]

if __name__ == "__main__":
    for name, value in P.items():
        print(f"{name} = {value}")
