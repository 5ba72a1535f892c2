# Cluster reset timing

SYNC_STAGES = 2
CORE_TAPS = 3
APB_TAPS = 1

# Minimum lengths, in cycles of each clock
CORE_MIN = {"core_clk": 8, "apb_clk": 4}
APB_MIN = {"apb_clk": 4, "core_clk": 8}


class ResetPath:
    """One domain's reset from its pin: two synchronizer stages, then taps 1
    upwards of the pipeline, every stage a flop on the domain's clock. Tap 0
    is the synchronizer's output."""

    def __init__(self, taps, level=1):
        self.stages = [level] * (SYNC_STAGES + taps)

    def tap(self, number):
        return self.stages[SYNC_STAGES - 1 + number]

    def edge(self, pin):
        self.stages = [pin] + self.stages[:-1]


class Domain:
    """Levels that a domain's edges give its port flop and its registers.
    The port flop is cleared from the tap one before the registers' and
    held low until the registers' tap is high, so it falls one edge ahead
    of them and rises on the edge on which they leave reset."""

    def __init__(self, taps):
        self.taps = taps
        self.path = ResetPath(taps)
        self.port = 1

    def edge(self, pin):
        """One edge: returns whether the registers are in reset on it, and
        the port level after it."""
        in_reset = not self.path.tap(self.taps)
        self.port = int(self.path.tap(self.taps - 1) and self.path.tap(self.taps))
        self.path.edge(pin)
        return in_reset, self.port


def trace(taps, pins):
    """Registers' reset and port level on each edge, the pin as each edge samples it."""
    domain = Domain(taps)
    return [domain.edge(pin) for pin in pins]


def latencies(taps, settle=12):
    """Edges, counted from the first that samples the pin's change, on which
    the port falls and rises and the registers enter and leave reset."""
    fall = trace(taps, [1] * settle + [0] * settle)[settle:]
    rise = trace(taps, [0] * settle + [1] * settle)[settle:]
    return {
        "port_low_after": next(n for n, (_r, port) in enumerate(fall, 1) if not port),
        "enter": next(n for n, (in_reset, _p) in enumerate(fall, 1) if in_reset),
        "leave": next(n for n, (in_reset, _p) in enumerate(rise, 1) if not in_reset),
        "port_high_after": next(n for n, (_r, port) in enumerate(rise, 1) if port),
    }


def timing_words():
    """Lines of the bench's reset timing file."""
    core = latencies(CORE_TAPS)
    apb = latencies(APB_TAPS)
    return [
        core["port_low_after"], core["enter"], core["leave"], core["port_high_after"], core["port_high_after"] + 1,
        apb["port_low_after"], apb["enter"], apb["leave"], apb["port_high_after"], apb["port_high_after"] + 1,
        CORE_MIN["core_clk"], CORE_MIN["apb_clk"], APB_MIN["apb_clk"], APB_MIN["core_clk"],
    ]
