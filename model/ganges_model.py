from dataclasses import dataclass, field as dataclass_field

import numpy as np

BLOCK = 16
HALF_ROWS = 8
VERTICAL_RANGE = 16

# (hy, hx) for half-pel neighbours and (dmy, dmx) for dual-prime differentials
NEIGHBOURS = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))
DIFFERENTIALS = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 0), (0, 1), (1, -1), (1, 0), (1, 1))

MODE_FIELD = 0
MODE_16X8 = 1
MODE_DUAL = 2
MODE_NONE = 3

LANE_ROWS = ((0, BLOCK), (0, HALF_ROWS), (HALF_ROWS, BLOCK))

TIE_RULES = ("first", "small_vector")


@dataclass(frozen=True)
class Config:
    width: int
    height: int
    second_bottom: int = 1
    bias_16x8: int = 0
    bias_dp: int = 0
    columns: int = 10
    tie_rule: str = "first"


@dataclass
class LaneResult:
    valid: bool = False
    vx: int = 0
    vy: int = 0
    cost: int = 0


@dataclass
class Details:
    partitions: list = dataclass_field(default_factory=list)
    integer_masked: int = 0
    neighbours_masked: int = 0
    differentials_masked: int = 0
    dual_valid: bool = False
    costs: dict = dataclass_field(default_factory=dict)
    integer_bests: list = dataclass_field(default_factory=list)
    refinement_takes: list = dataclass_field(default_factory=list)


# PREDICTION

def inside(vx, vy, x0, y0, config):
    ix = vx >> 1
    fx = vx & 1
    iy = vy >> 1
    fy = vy & 1
    if x0 + ix < 0 or x0 + ix + 15 + fx > BLOCK * config.width - 1:
        return False
    if y0 + iy < 0 or y0 + iy + 15 + fy > BLOCK * config.height - 1:
        return False
    return True


def in_range(vx, vy, config):
    return -4 * config.columns <= vx <= 4 * config.columns - 2 and -32 <= vy <= 32


def predict(picture, x0, y0, vx, vy):
    ix = vx >> 1
    fx = vx & 1
    iy = vy >> 1
    fy = vy & 1
    top = y0 + iy
    left = x0 + ix
    p = picture[top:top + BLOCK + fy, left:left + BLOCK + fx].astype(np.int32)
    if fx == 0 and fy == 0:
        return p
    if fy == 0:
        return (p[:, :BLOCK] + p[:, 1:] + 1) >> 1
    if fx == 0:
        return (p[:BLOCK, :] + p[1:, :] + 1) >> 1
    return (p[:BLOCK, :BLOCK] + p[:BLOCK, 1:] + p[1:, :BLOCK] + p[1:, 1:] + 2) >> 2


def lane_cost(cur, prediction, lane):
    first, last = LANE_ROWS[lane]
    return int(np.abs(cur[first:last] - prediction[first:last]).sum())


# BEST-CANDIDATE LANE

class Lane:
    def __init__(self, tie_rule):
        self.tie_rule = tie_rule
        self.best = LaneResult()

    def offer(self, cost, vx, vy):
        best = self.best
        if not best.valid or cost < best.cost:
            self.best = LaneResult(True, vx, vy, cost)
            return
        if cost == best.cost and self.tie_rule == "small_vector":
            # Vectors are absolute and in half-pel units, so integer
            # candidates count twice their pixel displacement.
            if abs(vx) + abs(vy) < abs(best.vx) + abs(best.vy):
                self.best = LaneResult(True, vx, vy, cost)


# SEARCH PARTITION

def search_partition(partition, cur, reference, x0, y0, config, details=None):
    columns = config.columns
    half = partition % 2
    base = -2 * columns if half == 0 else 0

    # integer candidates in scan order
    candidates = []
    for group in range(2):
        for dy in range(-VERTICAL_RANGE, VERTICAL_RANGE + 1):
            for column in range(columns):
                dx = base + group * columns + column
                if inside(2 * dx, 2 * dy, x0, y0, config):
                    candidates.append((dx, dy))
                elif details is not None:
                    details.integer_masked += 1

    lanes = [Lane(config.tie_rule) for _ in range(3)]
    if not candidates:
        return [LaneResult() for _ in range(3)]

    # integer costs
    windows = np.lib.stride_tricks.sliding_window_view(reference.astype(np.int32), (BLOCK, BLOCK))
    rows = np.array([y0 + dy for dx, dy in candidates])
    cols = np.array([x0 + dx for dx, dy in candidates])
    difference = np.abs(windows[rows, cols] - cur[None, :, :])
    upper = difference[:, :HALF_ROWS, :].sum(axis=(1, 2))
    lower = difference[:, HALF_ROWS:, :].sum(axis=(1, 2))

    for index, (dx, dy) in enumerate(candidates):
        u = int(upper[index])
        l = int(lower[index])
        lanes[0].offer(u + l, 2 * dx, 2 * dy)
        lanes[1].offer(u, 2 * dx, 2 * dy)
        lanes[2].offer(l, 2 * dx, 2 * dy)

    if details is not None:
        details.integer_bests.append((partition, [lane.best for lane in lanes]))

    # half-pel refinement around each lane's integer best
    for lane_index, lane in enumerate(lanes):
        centre_x = lane.best.vx
        centre_y = lane.best.vy
        for neighbour, (hy, hx) in enumerate(NEIGHBOURS):
            vx = centre_x + hx
            vy = centre_y + hy
            if not inside(vx, vy, x0, y0, config) or not in_range(vx, vy, config):
                if details is not None:
                    details.neighbours_masked += 1
                continue
            prediction = predict(reference, x0, y0, vx, vy)
            before = lane.best
            lane.offer(lane_cost(cur, prediction, lane_index), vx, vy)
            if details is not None and lane.best is not before:
                details.refinement_takes.append((partition, lane_index, neighbour))

    return [lane.best for lane in lanes]


# DUAL-PRIME

def derive_opposite(mvx, mvy, second_bottom):
    # ISO/IEC 13818-2 section 7.6.3.6, field pictures (m = 1)
    e = 1 if second_bottom else -1
    ax = (mvx + (1 if mvx > 0 else 0)) >> 1
    ay = ((mvy + (1 if mvy > 0 else 0)) >> 1) + e
    return ax, ay


def dual_prime(cur, field_a, field_b, x0, y0, mv, config, details=None):
    ax, ay = derive_opposite(mv.vx, mv.vy, config.second_bottom)
    same = predict(field_b, x0, y0, mv.vx, mv.vy)
    best = None
    for dmy, dmx in DIFFERENTIALS:
        ox = ax + dmx
        oy = ay + dmy
        # The opposite vector is masked by the field alone, not by the
        # search range, because it is derived rather than searched.
        if not inside(ox, oy, x0, y0, config):
            if details is not None:
                details.differentials_masked += 1
            continue
        opposite = predict(field_a, x0, y0, ox, oy)
        average = (same + opposite + 1) >> 1
        cost = lane_cost(cur, average, 0)
        if best is None or cost < best[0]:
            best = (cost, ox, oy, dmx, dmy)
    return best


# MODE DECISION

def best_of(results):
    chosen = None
    for partition, result in enumerate(results):
        if result.valid and (chosen is None or result.cost < results[chosen].cost):
            chosen = partition
    return chosen


def pack(mode, select0, vector0, select1, vector1, differential, cost):
    assert 0 <= cost < 1 << 17
    word = mode << 62
    word |= select0 << 61
    word |= (vector0[0] & 0x7F) << 54
    word |= (vector0[1] & 0x7F) << 47
    word |= select1 << 46
    word |= (vector1[0] & 0x7F) << 39
    word |= (vector1[1] & 0x7F) << 32
    word |= (differential[0] & 0x3) << 30
    word |= (differential[1] & 0x3) << 28
    word |= cost
    return word


def estimate_macroblock(cur, field_a, field_b, mbx, mby, config, details=None):
    x0 = BLOCK * mbx
    y0 = BLOCK * mby
    cur = cur.astype(np.int32)

    partitions = []
    for partition in range(4):
        reference = field_a if partition < 2 else field_b
        partitions.append(search_partition(partition, cur, reference, x0, y0, config, details))
    if details is not None:
        details.partitions = partitions

    modes = []

    # field
    lane0 = [lanes[0] for lanes in partitions]
    chosen = best_of(lane0)
    if chosen is not None:
        best = lane0[chosen]
        word = pack(MODE_FIELD, chosen // 2, (best.vx, best.vy), 0, (0, 0), (0, 0), best.cost)
        modes.append((best.cost, MODE_FIELD, word))

    # 16x8
    upper = [lanes[1] for lanes in partitions]
    lower = [lanes[2] for lanes in partitions]
    chosen_upper = best_of(upper)
    chosen_lower = best_of(lower)
    if chosen_upper is not None and chosen_lower is not None:
        bu = upper[chosen_upper]
        bl = lower[chosen_lower]
        cost = bu.cost + bl.cost + config.bias_16x8
        word = pack(MODE_16X8, chosen_upper // 2, (bu.vx, bu.vy), chosen_lower // 2, (bl.vx, bl.vy), (0, 0), cost)
        modes.append((cost, MODE_16X8, word))

    # dual-prime from the same-parity 16x16 best, partition 2 on a tie
    same_parity = [lane0[2], lane0[3]]
    chosen_same = best_of(same_parity)
    if chosen_same is not None:
        mv = same_parity[chosen_same]
        dual = dual_prime(cur, field_a, field_b, x0, y0, mv, config, details)
        if dual is not None:
            sad, ox, oy, dmx, dmy = dual
            cost = sad + config.bias_dp
            word = pack(MODE_DUAL, 1, (mv.vx, mv.vy), 0, (ox, oy), (dmx, dmy), cost)
            modes.append((cost, MODE_DUAL, word))
            if details is not None:
                details.dual_valid = True

    if details is not None:
        details.costs = {code: cost for cost, code, word in modes}

    if not modes:
        return MODE_NONE << 62

    # lowest cost, then lower code
    cost, code, word = min(modes, key=lambda entry: (entry[0], entry[1]))
    return word


def estimate_field(cur_field, field_a, field_b, config, details=None):
    words = []
    for mby in range(config.height):
        for mbx in range(config.width):
            y0 = BLOCK * mby
            x0 = BLOCK * mbx
            cur = cur_field[y0:y0 + BLOCK, x0:x0 + BLOCK]
            record = Details() if details is not None else None
            words.append(estimate_macroblock(cur, field_a, field_b, mbx, mby, config, record))
            if details is not None:
                details.append(record)
    return words


# RESULT WORD

def unpack(word):
    def signed(value, bits):
        return value - (1 << bits) if value >> (bits - 1) else value

    return {
        "mode": word >> 62,
        "select0": (word >> 61) & 1,
        "vector0": (signed((word >> 54) & 0x7F, 7), signed((word >> 47) & 0x7F, 7)),
        "select1": (word >> 46) & 1,
        "vector1": (signed((word >> 39) & 0x7F, 7), signed((word >> 32) & 0x7F, 7)),
        "differential": (signed((word >> 30) & 0x3, 2), signed((word >> 28) & 0x3, 2)),
        "cost": word & 0x1FFFF,
    }


# BANK READS

REFINE_ROWS = 18 + 10 + 10
READOUT_ROWS = 18


def positions_read(partition, mbx, mby, config):
    # Positions (g, dy) with at least one candidate inside the field. The
    # field rule splits into a column and a line condition, so a position
    # reads when its group has a column inside and its dy a line inside.
    columns = config.columns
    base = -2 * columns if partition % 2 == 0 else 0
    x0 = BLOCK * mbx
    y0 = BLOCK * mby
    lines = sum(1 for dy in range(-VERTICAL_RANGE, VERTICAL_RANGE + 1)
                if y0 + dy >= 0 and y0 + dy + BLOCK <= BLOCK * config.height)
    groups = 0
    for group in range(2):
        first = x0 + base + group * columns
        if first + columns - 1 >= 0 and first + BLOCK <= BLOCK * config.width:
            groups += 1
    return groups * lines


def bank_reads(partition, mbx, mby, config):
    return BLOCK * positions_read(partition, mbx, mby, config) + REFINE_ROWS + READOUT_ROWS
