class BDD:
    """Reduced ordered binary decision diagrams. Node 0 is false, node 1 true;
    a lower variable number lies nearer the root."""

    TERMINAL = 1 << 30

    def __init__(self, limit):
        self.var = [self.TERMINAL, self.TERMINAL]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.memo = {}
        self.limit = limit

    def node(self, var, low, high):
        if low == high:
            return low
        key = (var, low, high)
        found = self.unique.get(key)
        if found is None:
            found = len(self.var)
            if found > self.limit:
                raise MemoryError(f"more than {self.limit} decision diagram nodes")
            self.var.append(var)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def variable(self, index):
        return self.node(index, 0, 1)

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        found = self.memo.get(key)
        if found is not None:
            return found
        top = min(self.var[f], self.var[g], self.var[h])
        f0, f1 = self.split(f, top)
        g0, g1 = self.split(g, top)
        h0, h1 = self.split(h, top)
        found = self.node(top, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.memo[key] = found
        return found

    def split(self, f, var):
        if self.var[f] != var:
            return f, f
        return self.low[f], self.high[f]

    def negate(self, f):
        return self.ite(f, 0, 1)

    # A cell's function from its truth table, bit i for input values i
    def table(self, table, inputs):
        if not inputs:
            return 1 if table & 1 else 0
        half = 1 << (len(inputs) - 1)
        low = table & ((1 << half) - 1)
        high = table >> half
        return self.ite(inputs[-1], self.table(high, inputs[:-1]), self.table(low, inputs[:-1]))
