# ----------------------------------------------------------------------------
# pgen_asm.py : pattern assembler with labels
# ----------------------------------------------------------------------------

from pgen_model import (VECTORS, OP_NEXT, OP_JUMP, OP_CALL, OP_RETURN, OP_LOOPSET,
                        OP_LOOPEND, OP_MATCH, OP_HALT, instr)


class Program:
    def __init__(self, origin=0):
        self.pc = origin
        self.items = {}
        self.labels = {}

    def org(self, addr):
        self.pc = addr % VECTORS
        return self

    def label(self, name):
        self.labels[name] = self.pc
        return self

    def word(self, op, sel=0, target=0, value=0):
        assert self.pc not in self.items, f"address {self.pc} used twice"
        self.items[self.pc] = (op, sel, target, value)
        self.pc = (self.pc + 1) % VECTORS
        return self

    def next(self, repeat=0):
        return self.word(OP_NEXT, value=repeat)

    def jump(self, target, repeat=0):
        return self.word(OP_JUMP, target=target, value=repeat)

    def call(self, target, repeat=0):
        return self.word(OP_CALL, target=target, value=repeat)

    def ret(self, repeat=0):
        return self.word(OP_RETURN, value=repeat)

    def loopset(self, counter, count):
        return self.word(OP_LOOPSET, sel=counter, value=count)

    def loopend(self, counter, target, repeat=0):
        return self.word(OP_LOOPEND, sel=counter, target=target, value=repeat)

    def match(self, target, timeout):
        return self.word(OP_MATCH, target=target, value=timeout)

    def halt(self, repeat=0):
        return self.word(OP_HALT, value=repeat)

    def raw(self, op, sel=0, target=0, value=0):
        return self.word(op, sel, target, value)

    def resolve(self):
        words = {}
        for addr, (op, sel, target, value) in self.items.items():
            if isinstance(target, str):
                target = self.labels[target]
            words[addr] = instr(op, sel, target, value)
        return words
