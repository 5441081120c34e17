# Reference model of the ime engine

from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# Sizes
BLOCK_SIZE = 16
WINDOW_ROWS = 128
WINDOW_COLUMNS = 112
WINDOW_LEFT = 48
TREE_BLOCK_TOP = 48
SEARCH_COLUMNS = 64
SEARCH_ROWS = 32
ORIGIN_X_LIMITS = (-16, 17)
COST_LIMIT = (1 << 18) - 1
VECTOR_MIN = -32768
VECTOR_MAX = 32767

# Register addresses
ADDRESS_MODE = 0x08
ADDRESS_REFS = 0x09
ADDRESS_MERGE = 0x0A
ADDRESS_LAMBDA_LO = 0x0B
ADDRESS_LAMBDA_HI = 0x0C
ADDRESS_SKIP_LO = 0x0D
ADDRESS_SKIP_HI = 0x0E
ADDRESS_WIDTH = 0x0F
ADDRESS_HEIGHT = 0x10
ADDRESS_SPATIAL_SCALE = 0x20
ADDRESS_COL_TARGET = 0x28
ADDRESS_COL_REF0 = 0x38
SHADOW_ADDRESSES = tuple(range(ADDRESS_MODE, ADDRESS_HEIGHT + 1)) + tuple(range(ADDRESS_SPATIAL_SCALE, ADDRESS_COL_REF0 + 16))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clip16(value):
    return max(VECTOR_MIN, min(VECTOR_MAX, value))


def clamp(value, limits):
    return max(limits[0], min(limits[1], value))


def round_quarter(component):
    return (component + 2) >> 2


def scale_unclipped(factor, component):
    product = factor * component
    magnitude = (abs(product) + 127) >> 8
    if product < 0:
        return -magnitude
    return magnitude


def scale_component(factor, component):
    return clip16(scale_unclipped(factor, component))


def scale_vector(factor, vector):
    return (scale_component(factor, vector[0]), scale_component(factor, vector[1]))


def component_bins(difference):
    magnitude = abs(difference)
    if magnitude == 0:
        return 1
    if magnitude == 1:
        return 3
    return 3 + 2 * (magnitude.bit_length() - 1)


def mvd_bins(dx, dy, predictor):
    return component_bins(4 * dx - predictor[0]) + component_bins(4 * dy - predictor[1])


def merge_rate(index, count):
    if index < count - 1:
        return 1 + index + 1
    return 1 + index


def rate_cost(sad, rate, lambda_value):
    return min(COST_LIMIT, sad + ((lambda_value * rate + 8) >> 4))


def window_top(by):
    return TREE_BLOCK_TOP + BLOCK_SIZE * (by & 1)


def origin_y_limits(by):
    top = window_top(by)
    return (SEARCH_ROWS // 2 - top, WINDOW_ROWS - top - SEARCH_ROWS // 2 - BLOCK_SIZE + 1)


def search_origin(predictor, by=0):
    return (clamp(round_quarter(predictor[0]), ORIGIN_X_LIMITS), clamp(round_quarter(predictor[1]), origin_y_limits(by)))


def inside_window(dx, dy, by=0):
    top = window_top(by)
    return -WINDOW_LEFT <= dx <= WINDOW_LEFT and -top <= dy <= WINDOW_ROWS - BLOCK_SIZE - top


# Configuration

@dataclass(frozen=True)
class Config:
    width: int
    height: int
    merge_only: int = 0
    target_ref: int = 0
    ref_count: int = 1
    merge_register: int = 5
    lambda_value: int = 0x100
    skip_threshold: int = 0
    spatial_scale: tuple = (256, 256, 256, 256)
    col_target: tuple = (256,) * 8
    col_ref0: tuple = (256,) * 8

    @property
    def merge_count(self):
        value = self.merge_register & 7
        if value == 0:
            return 1
        return min(value, 5)

    def check(self):
        assert 1 <= self.width <= 240, self.width
        assert 1 <= self.height <= 255, self.height
        assert self.merge_only in (0, 1)
        assert 0 <= self.target_ref <= 3
        assert 1 <= self.ref_count <= 4
        assert 0 <= self.merge_register <= 7
        assert 0 <= self.lambda_value < (1 << 12)
        assert 0 <= self.skip_threshold < (1 << 16)
        assert len(self.spatial_scale) == 4
        assert len(self.col_target) == 8
        assert len(self.col_ref0) == 8
        for factor in self.spatial_scale + self.col_target + self.col_ref0:
            assert -4096 <= factor <= 4095, factor

    def registers(self):
        self.check()
        writes = [
            (ADDRESS_MODE, self.merge_only),
            (ADDRESS_REFS, self.target_ref | ((self.ref_count - 1) << 2)),
            (ADDRESS_MERGE, self.merge_register),
            (ADDRESS_LAMBDA_LO, self.lambda_value & 0xFF),
            (ADDRESS_LAMBDA_HI, self.lambda_value >> 8),
            (ADDRESS_SKIP_LO, self.skip_threshold & 0xFF),
            (ADDRESS_SKIP_HI, self.skip_threshold >> 8),
            (ADDRESS_WIDTH, self.width),
            (ADDRESS_HEIGHT, self.height),
        ]
        factors = self.spatial_scale + self.col_target + self.col_ref0
        for index, factor in enumerate(factors):
            raw = factor & 0x1FFF
            writes.append((ADDRESS_SPATIAL_SCALE + 2 * index, raw & 0xFF))
            writes.append((ADDRESS_SPATIAL_SCALE + 2 * index + 1, raw >> 8))
        assert tuple(address for address, _ in writes) == SHADOW_ADDRESSES
        return writes

    @classmethod
    def from_registers(cls, values):
        def factor(address):
            return to_signed(values[address] | ((values[address + 1] & 0x1F) << 8), 13)

        return cls(
            width=values[ADDRESS_WIDTH],
            height=values[ADDRESS_HEIGHT],
            merge_only=values[ADDRESS_MODE] & 1,
            target_ref=values[ADDRESS_REFS] & 3,
            ref_count=((values[ADDRESS_REFS] >> 2) & 3) + 1,
            merge_register=values[ADDRESS_MERGE] & 7,
            lambda_value=values[ADDRESS_LAMBDA_LO] | ((values[ADDRESS_LAMBDA_HI] & 0xF) << 8),
            skip_threshold=values[ADDRESS_SKIP_LO] | (values[ADDRESS_SKIP_HI] << 8),
            spatial_scale=tuple(factor(ADDRESS_SPATIAL_SCALE + 2 * i) for i in range(4)),
            col_target=tuple(factor(ADDRESS_COL_TARGET + 2 * i) for i in range(8)),
            col_ref0=tuple(factor(ADDRESS_COL_REF0 + 2 * i) for i in range(8)),
        )


# Motion entries

@dataclass(frozen=True)
class Motion:
    mvx: int
    mvy: int
    ref: int
    inter: int

    @property
    def vector(self):
        return (self.mvx, self.mvy)

    def same_motion(self, other):
        return self.mvx == other.mvx and self.mvy == other.mvy and self.ref == other.ref

    def word(self, ignored=0):
        return (self.mvx & 0xFFFF) | ((self.mvy & 0xFFFF) << 16) | (self.ref << 32) | (self.inter << 34) | (ignored << 35)

    @classmethod
    def from_word(cls, word):
        return cls(to_signed(word, 16), to_signed(word >> 16, 16), (word >> 32) & 3, (word >> 34) & 1)


@dataclass(frozen=True)
class Collocated:
    mvx: int
    mvy: int
    ref_class: int
    inter: int

    @property
    def vector(self):
        return (self.mvx, self.mvy)

    def word(self, ignored=0):
        return (self.mvx & 0xFFFF) | ((self.mvy & 0xFFFF) << 16) | (self.ref_class << 32) | (self.inter << 35) | (ignored << 36)

    @classmethod
    def from_word(cls, word):
        return cls(to_signed(word, 16), to_signed(word >> 16, 16), (word >> 32) & 7, (word >> 35) & 1)


@dataclass(frozen=True)
class Neighbours:
    a1: Motion = None
    b1: Motion = None
    b0: Motion = None
    b2: Motion = None
    a0: Motion = None


def available(entry):
    return entry is not None and entry.inter == 1


# Block order: 32x32 coding tree blocks in raster order, their four 16x16 blocks in z-order

def quadrant(bx, by):
    return (bx & 1) | ((by & 1) << 1)


def block_order(width, height):
    order = []
    for ty in range((height + 1) // 2):
        for tx in range((width + 1) // 2):
            for q in range(4):
                bx = 2 * tx + (q & 1)
                by = 2 * ty + (q >> 1)
                if bx < width and by < height:
                    order.append((bx, by))
    return order


def order_index(width, height):
    return {position: index for index, position in enumerate(block_order(width, height))}


def neighbour_positions(bx, by):
    return {"a1": (bx - 1, by), "b1": (bx, by - 1), "b0": (bx + 1, by - 1), "b2": (bx - 1, by - 1), "a0": (bx - 1, by + 1)}


def neighbours_of(final_motion, width, height, bx, by):
    """Neighbours of block (bx, by); final_motion maps a finished block's position to its motion."""
    index = order_index(width, height)
    own = index[(bx, by)]

    def entry(position):
        x, y = position
        if not (0 <= x < width and 0 <= y < height):
            return None
        if index[position] >= own:
            return None
        return final_motion[position]

    return Neighbours(**{name: entry(position) for name, position in neighbour_positions(bx, by).items()})


def bottom_right_inside(width, height, bx, by):
    return quadrant(bx, by) < 2 and bx + 1 < width and by + 1 < height


def temporal_entry(cols, width, height, bx, by, trace=None):
    """The collocated entry that serves as the temporal candidate; cols maps positions to entries."""
    if trace is None:
        trace = set()
    if quadrant(bx, by) >= 2:
        trace.add("temporal centre in lower blocks")
        return cols[(bx, by)]
    if not bottom_right_inside(width, height, bx, by):
        trace.add("temporal bottom-right outside picture")
        return cols[(bx, by)]
    corner = cols[(bx + 1, by + 1)]
    if available(corner):
        trace.add("temporal bottom-right used")
        return corner
    trace.add("temporal bottom-right not inter")
    return cols[(bx, by)]


# Result word

@dataclass(frozen=True)
class Result:
    mvx: int
    mvy: int
    cost: int
    sad: int
    merge: int
    skip: int
    no_candidate: int
    pred_flag: int
    merge_index: int
    ref: int
    bx: int
    by: int

    @property
    def kind(self):
        if self.no_candidate:
            return "no-candidate"
        if self.skip:
            return "skip"
        if self.merge:
            return "merge"
        return "search"

    def word(self):
        return (
            (self.mvx & 0xFFFF)
            | ((self.mvy & 0xFFFF) << 16)
            | (self.cost << 32)
            | (self.sad << 50)
            | (self.merge << 66)
            | (self.skip << 67)
            | (self.no_candidate << 68)
            | (self.pred_flag << 69)
            | (self.merge_index << 70)
            | (self.ref << 73)
            | (self.bx << 75)
            | (self.by << 83)
        )

    @classmethod
    def from_word(cls, word):
        return cls(
            mvx=to_signed(word, 16),
            mvy=to_signed(word >> 16, 16),
            cost=(word >> 32) & COST_LIMIT,
            sad=(word >> 50) & 0xFFFF,
            merge=(word >> 66) & 1,
            skip=(word >> 67) & 1,
            no_candidate=(word >> 68) & 1,
            pred_flag=(word >> 69) & 1,
            merge_index=(word >> 70) & 7,
            ref=(word >> 73) & 3,
            bx=(word >> 75) & 0xFF,
            by=(word >> 83) & 0xFF,
        )


# Merge list

@dataclass(frozen=True)
class MergeCandidate:
    mvx: int
    mvy: int
    ref: int
    source: str

    @property
    def position(self):
        return (round_quarter(self.mvx), round_quarter(self.mvy))


def note_scaling(trace, factor, vector):
    if factor < 0:
        trace.add("scale negative factor")
    for component in vector:
        raw = scale_unclipped(factor, component)
        if raw > VECTOR_MAX:
            trace.add("scale clipped high")
        if raw < VECTOR_MIN:
            trace.add("scale clipped low")


def build_merge_list(config, neighbours, col, trace=None):
    if trace is None:
        trace = set()
    count = config.merge_count
    a1, b1, b0, b2, a0 = neighbours.a1, neighbours.b1, neighbours.b0, neighbours.b2, neighbours.a0
    candidates = []
    spatial = 0

    def add(mvx, mvy, ref, source):
        if len(candidates) < count:
            candidates.append(MergeCandidate(mvx, mvy, ref, source))

    def room():
        return len(candidates) < count

    # Add spatial candidates with pruning
    # The pruning and the count of spatial candidates do not depend on the room left in the list.
    if available(a1):
        trace.add("A1 available")
        add(a1.mvx, a1.mvy, a1.ref, "A1")
        spatial += 1
    elif a1 is not None:
        trace.add("A1 intra")
    else:
        trace.add("A1 outside picture")

    if available(b1):
        if available(a1) and a1.same_motion(b1):
            trace.add("B1 pruned by A1")
        else:
            add(b1.mvx, b1.mvy, b1.ref, "B1")
            spatial += 1

    if available(b0):
        if available(b1) and b1.same_motion(b0):
            trace.add("B0 pruned by B1")
            if not any(candidate.source == "B1" for candidate in candidates):
                trace.add("B0 pruned by a B1 not in the list")
        else:
            add(b0.mvx, b0.mvy, b0.ref, "B0")
            spatial += 1

    if available(a0):
        trace.add("A0 available")
        if available(a1) and a1.same_motion(a0):
            trace.add("A0 pruned by A1")
        else:
            add(a0.mvx, a0.mvy, a0.ref, "A0")
            spatial += 1

    if available(b2):
        if spatial == 4:
            trace.add("B2 left out after four")
        elif available(a1) and a1.same_motion(b2):
            trace.add("B2 pruned by A1")
        elif available(b1) and b1.same_motion(b2):
            trace.add("B2 pruned by B1")
        else:
            add(b2.mvx, b2.mvy, b2.ref, "B2")

    # Add the temporal candidate towards reference 0
    if room():
        if available(col):
            factor = config.col_ref0[col.ref_class]
            note_scaling(trace, factor, col.vector)
            vector = scale_vector(factor, col.vector)
            if factor != 256:
                trace.add("temporal merge scaled")
            trace.add("temporal merge used")
            add(vector[0], vector[1], 0, "temporal")
        else:
            trace.add("temporal merge unavailable")

    # Fill with zero candidates
    zero_index = 0
    while room():
        ref = zero_index if zero_index < config.ref_count else 0
        trace.add(f"zero candidate ref {ref}")
        if zero_index >= config.ref_count:
            trace.add("zero candidate past ref count")
        add(0, 0, ref, "zero")
        zero_index += 1

    return candidates


# AMVP list

def build_amvp_list(config, neighbours, col, trace=None):
    if trace is None:
        trace = set()
    target = config.target_ref
    a1, b1, b0, b2, a0 = neighbours.a1, neighbours.b1, neighbours.b0, neighbours.b2, neighbours.a0

    def spatial(entry, label):
        if entry.ref == target:
            trace.add(f"AMVP {label} same ref")
            return entry.vector
        factor = config.spatial_scale[entry.ref]
        note_scaling(trace, factor, entry.vector)
        trace.add(f"AMVP {label} scaled")
        return scale_vector(factor, entry.vector)

    # Take the left predictor, unscaled from A0 or A1 first
    left = None
    scaled = available(a0) or available(a1)
    for entry, label in ((a0, "left A0"), (a1, "left")):
        if available(entry) and entry.ref == target:
            left = spatial(entry, label)
            break
    if left is None:
        for entry, label in ((a0, "left A0"), (a1, "left")):
            if available(entry):
                left = spatial(entry, label)
                break

    # Look for an unscaled above predictor
    above = None
    for entry in (b0, b1, b2):
        if available(entry) and entry.ref == target:
            above = entry.vector
            trace.add("AMVP above first pass")
            break

    # Copy it to the left when A1 is missing
    if not scaled and above is not None:
        left = above
        trace.add("AMVP left copied from above")

    # Look again for an above predictor on any reference
    if not scaled:
        above = None
        for entry in (b0, b1, b2):
            if available(entry):
                above = spatial(entry, "above second pass")
                break
        if above is None:
            trace.add("AMVP no above")

    # Add the temporal predictor
    temporal = None
    if left is not None and above is not None and left != above:
        trace.add("AMVP temporal skipped")
    elif available(col):
        factor = config.col_target[col.ref_class]
        note_scaling(trace, factor, col.vector)
        temporal = scale_vector(factor, col.vector)
        trace.add("AMVP temporal used")

    # Prune, cut and fill the list
    predictors = []
    if left is not None:
        predictors.append(left)
    if above is not None:
        if left is not None and above == left:
            trace.add("AMVP above equal to left")
        else:
            predictors.append(above)
    if temporal is not None:
        predictors.append(temporal)
    predictors = predictors[:2]
    while len(predictors) < 2:
        trace.add("AMVP zero fill")
        predictors.append((0, 0))
    return predictors


# SAD

def candidate_sad(window, current, dx, dy, by=0):
    top = window_top(by)
    rows = slice(top + dy, top + dy + BLOCK_SIZE)
    columns = slice(WINDOW_LEFT + dx, WINDOW_LEFT + dx + BLOCK_SIZE)
    area = window[rows, columns].astype(np.int32)
    return int(np.abs(area - current.astype(np.int32)).sum())


def search_sads(window, current, origin, by=0):
    cx, cy = origin
    top = window_top(by) + cy - SEARCH_ROWS // 2
    left = WINDOW_LEFT + cx - SEARCH_COLUMNS // 2
    area = window[top:top + SEARCH_ROWS + BLOCK_SIZE - 1, left:left + SEARCH_COLUMNS + BLOCK_SIZE - 1].astype(np.int32)
    views = sliding_window_view(area, (BLOCK_SIZE, BLOCK_SIZE))
    return np.abs(views - current.astype(np.int32)).sum(axis=(2, 3))


# Search

@dataclass
class SearchWinner:
    dx: int
    dy: int
    cost: int
    sad: int
    pred_flag: int
    ties: int
    rate: int
    largest_bins: int = 0


def full_search(config, window, current, predictors, by=0):
    origin = search_origin(predictors[0], by)
    sads = search_sads(window, current, origin, by)
    cx, cy = origin
    columns = range(cx - SEARCH_COLUMNS // 2, cx + SEARCH_COLUMNS // 2)
    rows = range(cy - SEARCH_ROWS // 2, cy + SEARCH_ROWS // 2)
    x_bins = [[component_bins(4 * dx - p[0]) for dx in columns] for p in predictors]
    y_bins = [[component_bins(4 * dy - p[1]) for dy in rows] for p in predictors]
    largest = max(max(b) for b in x_bins + y_bins)

    # Scan in raster order, the earlier position keeping a tie
    best = None
    for row, dy in enumerate(rows):
        for column, dx in enumerate(columns):
            bins0 = x_bins[0][column] + y_bins[0][row]
            bins1 = x_bins[1][column] + y_bins[1][row]
            rate = min(bins0, bins1) + 1
            sad = int(sads[row, column])
            cost = rate_cost(sad, rate, config.lambda_value)
            if best is None or cost < best.cost:
                best = SearchWinner(dx, dy, cost, sad, int(bins1 < bins0), 1, rate)
            elif cost == best.cost:
                best.ties += 1
    best.largest_bins = largest
    return origin, best


# Decision

@dataclass
class BlockOutcome:
    result: Result
    merge_list: list
    predictors: list
    origin: tuple
    trace: set = field(default_factory=set)
    scored: int = 0


def decide_block(config, bx, by, window, current, col, neighbours):
    trace = set()
    target = config.target_ref
    candidates = build_merge_list(config, neighbours, col, trace)
    predictors = build_amvp_list(config, neighbours, col, trace)

    # Score merge candidates
    scored = []
    for index, candidate in enumerate(candidates):
        dx, dy = candidate.position
        if candidate.ref != target:
            trace.add("merge candidate on another ref")
            continue
        if not inside_window(dx, dy, by):
            trace.add("merge candidate outside window")
            continue
        sad = candidate_sad(window, current, dx, dy, by)
        cost = rate_cost(sad, merge_rate(index, len(candidates)), config.lambda_value)
        scored.append((index, candidate, sad, cost))

    def merge_result(entry, skip):
        index, candidate, sad, cost = entry
        return Result(candidate.mvx, candidate.mvy, cost, sad, 1, skip, 0, 0, index, target, bx, by)

    # Test for a skip
    skip_entry = None
    if scored:
        skip_entry = min(scored, key=lambda entry: (entry[2], entry[0]))
        if sum(1 for entry in scored if entry[2] == skip_entry[2]) > 1:
            trace.add("skip SAD tie")
    if skip_entry is not None and skip_entry[2] <= config.skip_threshold:
        if skip_entry[2] == config.skip_threshold:
            trace.add("skip SAD at threshold")
        if config.merge_only:
            trace.add("skip in merge-only mode")
        trace.add("result skip")
        return BlockOutcome(merge_result(skip_entry, 1), candidates, predictors, None, trace, len(scored))

    # Pick the merge winner
    merge_entry = None
    if scored:
        merge_entry = min(scored, key=lambda entry: (entry[3], entry[0]))
        if sum(1 for entry in scored if entry[3] == merge_entry[3]) > 1:
            trace.add("merge cost tie")

    # Finish in merge-only mode
    if config.merge_only:
        if merge_entry is None:
            trace.add("result no-candidate")
            result = Result(0, 0, COST_LIMIT, 0, 0, 0, 1, 0, 0, target, bx, by)
            return BlockOutcome(result, candidates, predictors, None, trace, len(scored))
        trace.add("result merge")
        return BlockOutcome(merge_result(merge_entry, 0), candidates, predictors, None, trace, len(scored))

    # Run the full search
    origin, winner = full_search(config, window, current, predictors, by)
    y_limits = origin_y_limits(by)
    cx, cy = origin
    if cx == ORIGIN_X_LIMITS[0] and round_quarter(predictors[0][0]) < cx:
        trace.add("origin clamped left")
    if cx == ORIGIN_X_LIMITS[1] and round_quarter(predictors[0][0]) > cx:
        trace.add("origin clamped right")
    if cy == y_limits[0] and round_quarter(predictors[0][1]) < cy:
        trace.add("origin clamped top")
    if cy == y_limits[1] and round_quarter(predictors[0][1]) > cy:
        trace.add("origin clamped bottom")
    if winner.ties > 1:
        trace.add("search cost tie")
    if winner.largest_bins == 33:
        trace.add("mvd with 33 bins")
    if merge_entry is not None and merge_entry[3] <= winner.cost:
        if merge_entry[3] == winner.cost:
            trace.add("merge wins tie with search")
        trace.add("result merge")
        return BlockOutcome(merge_result(merge_entry, 0), candidates, predictors, origin, trace, len(scored))
    if winner.pred_flag:
        trace.add("predictor flag 1")
    trace.add("result search")
    result = Result(4 * winner.dx, 4 * winner.dy, winner.cost, winner.sad, 0, 0, 0, winner.pred_flag, 0, target, bx, by)
    return BlockOutcome(result, candidates, predictors, origin, trace, len(scored))


# Picture

def run_picture(config, window_of, current_of, col_entries, final_motion):
    """Run one picture; current_of, col_entries and final_motion are in block order."""
    order = block_order(config.width, config.height)
    cols = dict(zip(order, col_entries))
    finished = {}
    outcomes = []
    for index, (bx, by) in enumerate(order):
        neighbours = neighbours_of(finished, config.width, config.height, bx, by)
        trace = set()
        col = temporal_entry(cols, config.width, config.height, bx, by, trace)
        outcome = decide_block(config, bx, by, window_of(bx, by), current_of(index), col, neighbours)
        outcome.trace |= trace
        outcomes.append(outcome)
        finished[(bx, by)] = final_motion[index]
    return outcomes
