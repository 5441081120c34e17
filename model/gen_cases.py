# Test case generator for the ime engine

import argparse
import dataclasses
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import ime_model as model
import stimulus
import case_files

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = REPOSITORY / "tests" / "cases"

# Write that the commit run tries while picture 1's commit is pending
REFUSED_WRITE = (model.ADDRESS_LAMBDA_LO, 0xFF)

# Rules that the whole set of cases must exercise
REQUIRED_RULES = (
    "A1 available",
    "A1 intra",
    "A1 outside picture",
    "B1 pruned by A1",
    "B0 pruned by B1",
    "B0 pruned by a B1 not in the list",
    "B2 pruned by A1",
    "B2 pruned by B1",
    "A0 available",
    "A0 pruned by A1",
    "B2 left out after four",
    "temporal bottom-right used",
    "temporal bottom-right outside picture",
    "temporal bottom-right not inter",
    "temporal centre in lower blocks",
    "AMVP left A0 same ref",
    "AMVP left A0 scaled",
    "temporal merge used",
    "temporal merge scaled",
    "temporal merge unavailable",
    "zero candidate ref 0",
    "zero candidate ref 1",
    "zero candidate ref 2",
    "zero candidate ref 3",
    "zero candidate past ref count",
    "merge candidate on another ref",
    "merge candidate outside window",
    "AMVP left same ref",
    "AMVP left scaled",
    "AMVP above first pass",
    "AMVP left copied from above",
    "AMVP above second pass same ref",
    "AMVP above second pass scaled",
    "AMVP no above",
    "AMVP above equal to left",
    "AMVP temporal used",
    "AMVP temporal skipped",
    "AMVP zero fill",
    "scale negative factor",
    "scale clipped high",
    "scale clipped low",
    "origin clamped left",
    "origin clamped right",
    "origin clamped top",
    "origin clamped bottom",
    "mvd with 33 bins",
    "search cost tie",
    "merge cost tie",
    "skip SAD tie",
    "skip SAD at threshold",
    "skip in merge-only mode",
    "merge wins tie with search",
    "predictor flag 1",
    "result skip",
    "result merge",
    "result search",
    "result no-candidate",
)


# Picture descriptions

@dataclass
class FinPolicy:
    intra: float = 0.06
    other_ref: float = 0.1
    random_vector: float = 0.06
    copy_neighbour: float = 0.15
    vector_range: int = 200
    only_ref: int = None
    ignored_bits: bool = False


@dataclass
class ColPolicy:
    inter: float = 0.85
    vector_range: int = 120
    ignored_bits: bool = False


@dataclass
class PictureSpec:
    config: model.Config
    intents: object
    fin: FinPolicy = field(default_factory=FinPolicy)
    col: ColPolicy = field(default_factory=ColPolicy)
    flat_reference: int = None
    flat_current: int = None
    noise: int = 3
    fin_overrides: dict = field(default_factory=dict)
    col_overrides: dict = field(default_factory=dict)


@dataclass
class GeneratedPicture:
    config: model.Config
    reference: object
    currents: list
    cols: list
    col_words: list
    fins: list
    fin_words: list
    outcomes: list
    beats: list

    @property
    def results(self):
        return [outcome.result for outcome in self.outcomes]

    def kinds(self):
        return [result.kind for result in self.results]

    def rules(self):
        rules = set()
        for outcome in self.outcomes:
            rules |= outcome.trace
        return rules


@dataclass
class Case:
    name: str
    seed: int
    pictures: list
    check: object


def scales(target, ref_distances, class_distances):
    return stimulus.scale_factors(target, tuple(ref_distances) + (1,) * (4 - len(ref_distances)), class_distances)


# Motion of a block's samples

def choose_intent(spec, index):
    if isinstance(spec.intents, list):
        return spec.intents[index]
    return spec.intents


def choose_motion(intent, config, neighbours, col, by, rng):
    candidates = model.build_merge_list(config, neighbours, col)
    predictors = model.build_amvp_list(config, neighbours, col)
    scored = [c.position for c in candidates if c.ref == config.target_ref and model.inside_window(*c.position, by)]

    if intent.startswith("source:"):
        wanted = intent.split(":", 1)[1]
        chosen = [c.position for c in candidates
                  if c.source == wanted and c.ref == config.target_ref and model.inside_window(*c.position, by)]
        if chosen:
            return chosen[0]
        intent = "merge"
    if intent in ("merge", "skip") and scored:
        return rng.choice(scored)
    if intent == "merge-moving":
        moving = [candidate.position for candidate in candidates
                  if candidate.source != "zero" and candidate.position in scored and candidate.ref == config.target_ref]
        if moving:
            return rng.choice(moving)
        if scored:
            return rng.choice(scored)
    if intent == "skip-near-zero" and scored:
        return min(scored, key=lambda position: (abs(position[0]) + abs(position[1]), position))
    if intent == "zero":
        return (0, 0)
    if intent == "first-search":
        cx, cy = model.search_origin(predictors[0], by)
        return (cx - model.SEARCH_COLUMNS // 2, cy - model.SEARCH_ROWS // 2)
    if intent == "far":
        return (rng.choice((-1, 1)) * rng.randint(52, 70), rng.randint(-20, 20))
    if intent == "random" or config.merge_only:
        return (rng.randint(-24, 24), rng.randint(-24, 24))

    # Place a search target away from every scored merge candidate
    cx, cy = model.search_origin(predictors[0], by)
    motion = (cx, cy)
    for _ in range(200):
        motion = (rng.randint(cx - 30, cx + 29), rng.randint(cy - 14, cy + 13))
        if all(max(abs(motion[0] - x), abs(motion[1] - y)) >= 3 for x, y in scored):
            break
    return motion


# Write-back and collocated entries

def random_vector(rng, reach):
    return (rng.randint(-reach, reach), rng.randint(-reach, reach))


def ignored_field(rng, enabled, bits):
    if enabled:
        return rng.getrandbits(bits)
    return 0


def draw_fin(policy, config, result, neighbours, rng):
    target = config.target_ref
    own = (result.mvx, result.mvy)
    if policy.only_ref is not None:
        if rng.random() < 0.5:
            return model.Motion(own[0], own[1], policy.only_ref, 1)
        vector = random_vector(rng, policy.vector_range)
        return model.Motion(vector[0], vector[1], policy.only_ref, 1)

    others = [ref for ref in range(config.ref_count) if ref != target]
    nearby = [entry for entry in (neighbours.a1, neighbours.b1, neighbours.b0, neighbours.b2, neighbours.a0)
              if model.available(entry)]
    draw = rng.random()
    if draw < policy.intra:
        vector = random_vector(rng, policy.vector_range)
        return model.Motion(vector[0], vector[1], rng.randrange(4), 0)
    draw -= policy.intra
    if draw < policy.other_ref and others:
        vector = own if rng.random() < 0.5 else random_vector(rng, policy.vector_range)
        return model.Motion(vector[0], vector[1], rng.choice(others), 1)
    draw -= policy.other_ref
    if draw < policy.random_vector:
        vector = random_vector(rng, policy.vector_range)
        return model.Motion(vector[0], vector[1], target, 1)
    draw -= policy.random_vector
    if draw < policy.copy_neighbour and nearby:
        return rng.choice(nearby)
    return model.Motion(own[0], own[1], target, 1)


def draw_col(policy, rng):
    vector = random_vector(rng, policy.vector_range)
    inter = 1 if rng.random() < policy.inter else 0
    return model.Collocated(vector[0], vector[1], rng.randrange(8), inter)


# Picture generation

def generate_picture(spec, rng, texture_seed):
    config = spec.config
    config.check()
    width, height = config.width, config.height
    if spec.flat_reference is not None:
        reference = stimulus.flat_picture(width, height, spec.flat_reference)
    else:
        reference = stimulus.texture(width, height, texture_seed)

    order = model.block_order(width, height)
    cols = []
    col_words = []
    for bx, by in order:
        entry = spec.col_overrides.get((bx, by)) or draw_col(spec.col, rng)
        cols.append(entry)
        col_words.append(entry.word(ignored_field(rng, spec.col.ignored_bits, 28)))
    col_at = dict(zip(order, cols))

    currents, fins, fin_words, outcomes = [], [], [], []
    finished = {}
    for index, (bx, by) in enumerate(order):
        neighbours = model.neighbours_of(finished, width, height, bx, by)
        trace = set()
        col = model.temporal_entry(col_at, width, height, bx, by, trace)
        intent = choose_intent(spec, index)
        motion = choose_motion(intent, config, neighbours, col, by, rng)
        # Keep a skip block's noise within one level so its SAD stays at or below 256, under the skip thresholds used here
        noise = 1 if intent.startswith("skip") else spec.noise
        current = stimulus.current_block(reference, bx, by, motion, noise, rng, spec.flat_current)
        window = stimulus.reference_window(reference, bx, by)
        outcome = model.decide_block(config, bx, by, window, current, col, neighbours)
        outcome.trace |= trace
        fin = spec.fin_overrides.get((bx, by)) or draw_fin(spec.fin, config, outcome.result, neighbours, rng)
        currents.append(current)
        fins.append(fin)
        finished[(bx, by)] = fin
        fin_words.append(fin.word(ignored_field(rng, spec.fin.ignored_bits, 29)))
        outcomes.append(outcome)

    beats = stimulus.reference_beats(reference, width, height)
    return GeneratedPicture(config, reference, currents, cols, col_words, fins, fin_words, outcomes, beats)


def rerun(picture, config):
    def window_of(bx, by):
        return stimulus.reference_window(picture.reference, bx, by)

    config = dataclasses.replace(config, width=picture.config.width, height=picture.config.height)
    outcomes = model.run_picture(config, window_of, lambda index: picture.currents[index], picture.cols, picture.fins)
    return [outcome.result.word() for outcome in outcomes]


def case_streams(pictures):
    streams = {name: [] for name in case_files.FILES}
    for number, picture in enumerate(pictures):
        for address, value in picture.config.registers():
            streams["config"].append(case_files.config_word(number, address, value))
        streams["ref"] += picture.beats
        for current in picture.currents:
            streams["cur"] += stimulus.row_words(current)
        streams["col"] += picture.col_words
        streams["fin"] += picture.fin_words
        streams["res"] += [result.word() for result in picture.results]
        streams["scored"] += [outcome.scored for outcome in picture.outcomes]
    sizes = [(picture.config.width, picture.config.height) for picture in pictures]
    streams["meta"] = case_files.meta_words(sizes, len(streams["res"]), len(streams["ref"]), len(streams["col"]), len(streams["config"]))
    return streams


# Checks shared by the cases

def count(picture, kind):
    return picture.kinds().count(kind)


def searched(picture):
    return sum(1 for outcome in picture.outcomes if outcome.origin is not None)


def require(failures, condition, message):
    if not condition:
        failures.append(message)


def require_rules(failures, rules, wanted, where):
    for rule in wanted:
        require(failures, rule in rules, f"{where}: rule '{rule}' did not occur")


def rules_of(pictures):
    rules = set()
    for picture in pictures:
        rules |= picture.rules()
    return rules


# Workload case

def workload_case():
    full = model.Config(width=4, height=3, target_ref=0, ref_count=2, merge_register=5, lambda_value=0x800, skip_threshold=0,
                        **scales(0, (1, 2), (1, 2, 1, 3, 2, 4, 1, -1)))
    merge = model.Config(width=4, height=1, merge_only=1, target_ref=0, ref_count=2, merge_register=5, lambda_value=0x800,
                         skip_threshold=0, **scales(0, (1, 2), (1, 2, 1, 3, 2, 4, 1, -1)))
    pictures = [
        PictureSpec(full, intents=["search", "merge", "search", "search", "merge", "search",
                                   "merge", "search", "search", "merge", "search", "search"]),
        PictureSpec(merge, intents="merge", fin=FinPolicy(intra=0.0, other_ref=0.0)),
    ]

    def check(generated):
        failures = []
        full_picture, merge_picture = generated
        require(failures, (full_picture.config.width, full_picture.config.height) == (4, 3),
                "picture 0 must be 4x3, one full and one half-height row of tree blocks")
        require(failures, count(full_picture, "skip") == 0 and count(full_picture, "no-candidate") == 0,
                "picture 0 must search every block (no skip)")
        require(failures, merge_picture.config.merge_only == 1, "picture 1 must be merge-only")
        require(failures, (merge_picture.config.width, merge_picture.config.height) == (4, 1), "picture 1 must be 4x1")
        require(failures, count(merge_picture, "merge") >= 3, "picture 1 must score merge candidates on most blocks")
        return failures

    return Case("workload", 101, pictures, check)


# Edges case

def edges_case():
    base = dict(lambda_value=0x180, skip_threshold=300, **scales(0, (1, 2), (1, 1, 2, 2, 3, 3, -1, 4)))
    one_wide = model.Config(width=1, height=2, target_ref=0, ref_count=2, merge_register=3, **base)
    two_wide = model.Config(width=2, height=2, target_ref=1, ref_count=2, merge_register=4,
                            **dict(base, **scales(1, (1, 2), (1, 1, 2, 2, 3, 3, -1, 4))))
    single = model.Config(width=1, height=1, target_ref=0, ref_count=1, merge_register=1, **base)
    steady = FinPolicy(intra=0.0, other_ref=0.15, random_vector=0.1)
    pictures = [
        PictureSpec(one_wide, intents=["search", "skip"], fin=steady),
        PictureSpec(two_wide, intents=["skip", "search", "search", "skip"], fin=steady),
        PictureSpec(single, intents=["skip"], fin=steady),
    ]

    def check(generated):
        failures = []
        for picture in generated[:2]:
            size = f"{picture.config.width}x{picture.config.height}"
            require(failures, count(picture, "skip") >= 1, f"picture {size} needs a skipped block")
            require(failures, count(picture, "search") >= 1, f"picture {size} needs a searched block")
        require(failures, generated[0].fins[0].inter == 1, "W=1: the first block must be B1 of the second")
        require(failures, generated[1].fins[1].inter == 1, "W=2: block (1,0) must be B0 of block (0,1)")
        require_rules(failures, generated[1].outcomes[2].trace, ["A1 outside picture"], "W=2 block (0,1)")
        return failures

    return Case("edges", 202, pictures, check)


# Skip case

def skip_case():
    config = model.Config(width=8, height=1, target_ref=0, ref_count=2, merge_register=5, lambda_value=0x300,
                          skip_threshold=2000, **scales(0, (1, 3), (1, 2, 3, 4, 1, 2, 3, 4)))
    second = dataclasses.replace(config, width=3, height=2)
    still = FinPolicy(intra=0.0, other_ref=0.0, random_vector=0.0, copy_neighbour=0.0)
    slow_col = ColPolicy(inter=0.9, vector_range=8)
    # Make the first search position a perfect match that the skip must still beat
    beaten = dataclasses.replace(config, width=4, height=1, lambda_value=0, skip_threshold=0xFFFF)
    pictures = [
        PictureSpec(config, intents=["skip-near-zero"] * 5 + ["search"] * 3, fin=still, col=slow_col),
        PictureSpec(second, intents=["skip-near-zero", "skip-near-zero", "search", "skip-near-zero", "skip-near-zero", "search"],
                    fin=still, col=slow_col),
        PictureSpec(beaten, intents="first-search", noise=0),
    ]

    def check(generated):
        failures = []
        kinds = generated[0].kinds()
        require(failures, kinds == ["skip"] * 5 + ["search"] * 3, f"picture 0 must be five skips then three searches, got {kinds}")
        for result in generated[0].results[:5]:
            near = abs(model.round_quarter(result.mvx)) <= 2 and abs(model.round_quarter(result.mvy)) <= 2
            require(failures, near, f"skip of block {result.bx} is not near zero motion")
        kinds = generated[1].kinds()
        require(failures, kinds == ["skip", "skip", "search", "skip", "skip", "search"], f"picture 1 order wrong, got {kinds}")
        kinds = generated[2].kinds()
        require(failures, kinds == ["skip"] * 4, f"picture 2 must be four skips, got {kinds}")
        for result in generated[2].results:
            require(failures, result.cost > 0, f"picture 2: the skip of block {result.bx} does not cost more than the first search position")
        return failures

    return Case("skip", 303, pictures, check)


# Wide case

# Slots that each source can reach in a list of five
SOURCE_SLOTS = {"A1": (0,), "B1": (0, 1), "B0": (0, 1, 2), "A0": (0, 1, 2, 3), "B2": (0, 1, 2, 3), "temporal": (0, 1, 2, 3, 4)}


def wide_case():
    # Use every address of the motion memories in a picture 3,840 samples wide, reading the above-row
    # memory in a second row of tree blocks and wrapping the collocated ring more than three times
    config = model.Config(width=240, height=4, merge_only=1, target_ref=0, ref_count=2, merge_register=5, lambda_value=0x100,
                          skip_threshold=0, **scales(0, (1, 2), (1, 2, 4, 1, 2, 4, 1, -1)))
    varied = FinPolicy(intra=0.3, other_ref=0.1, random_vector=0.55, copy_neighbour=0.05, vector_range=190)
    pictures = [PictureSpec(config, intents="merge-moving", fin=varied, col=ColPolicy(inter=0.8, vector_range=190))]

    # Every slot that a source can reach must win with each bit of its rounded vector both clear and set
    def check(generated):
        failures = []
        picture = generated[0]
        require(failures, (picture.config.width, picture.config.height) == (240, 4), "the wide picture must be 240x4")
        require(failures, count(picture, "merge") == len(picture.results), "every block of the wide picture must give a merge result")
        seen = {}
        for outcome in picture.outcomes:
            result = outcome.result
            if not result.merge:
                continue
            candidate = outcome.merge_list[result.merge_index]
            dx, dy = candidate.position
            bits = seen.setdefault((result.merge_index, candidate.source), set())
            for bit in range(8):
                bits.add(("dx", bit, (dx >> bit) & 1))
                bits.add(("dy", bit, (dy >> bit) & 1))
        for source, slots in SOURCE_SLOTS.items():
            for slot in slots:
                missing = 32 - len(seen.get((slot, source), ()))
                require(failures, missing == 0, f"{source} in slot {slot}: {missing} vector bit values never win")
        return failures

    return Case("wide", 1112, pictures, check)


# Commit case

def commit_case():
    first = model.Config(width=4, height=1, target_ref=0, ref_count=2, merge_register=1, lambda_value=0x200,
                         skip_threshold=0, **scales(0, (1, 2, 3, 4), (1, 2, 3, 4, 5, 6, 7, 8)))
    second = model.Config(width=4, height=1, target_ref=1, ref_count=3, merge_register=5, lambda_value=0x900,
                          skip_threshold=300, **scales(1, (1, 3, 2), (2, -1, 1, 3, 2, 1, 4, -2)))
    third = model.Config(width=3, height=1, target_ref=2, ref_count=4, merge_register=4, lambda_value=0x050,
                         skip_threshold=2000, **scales(2, (2, 1, 4, 3), (1, 3, -2, 2, 1, 5, 2, 3)))
    pictures = [
        PictureSpec(first, intents=["search", "skip", "search", "merge"], fin_overrides={(1, 0): model.Motion(36, -20, 1, 1)}),
        PictureSpec(second, intents=["skip", "search", "merge", "search"], fin=FinPolicy(other_ref=0.3, random_vector=0.1),
                    fin_overrides={(1, 0): model.Motion(-44, 28, 2, 1)}),
        PictureSpec(third, intents=["merge", "skip", "search"], fin=FinPolicy(other_ref=0.3),
                    fin_overrides={(1, 0): model.Motion(-60, 24, 0, 1)}),
    ]

    def check(generated):
        failures = []
        fields = {
            "lambda": ("lambda_value",),
            "skip threshold": ("skip_threshold",),
            "MERGE": ("merge_register",),
            "REFS": ("target_ref", "ref_count"),
            "scale factors": ("spatial_scale", "col_target", "col_ref0"),
        }

        # A commit taken early or late gives a picture its neighbour's configuration
        for own_number, other_number in ((0, 1), (1, 0), (1, 2), (2, 1)):
            own = generated[own_number]
            other = generated[other_number].config
            expected = [result.word() for result in own.results]
            where = f"picture {own_number} with picture {other_number}'s"
            require(failures, rerun(own, own.config) == expected, f"picture {own_number}: rerun disagrees")
            for label, names in fields.items():
                changes = {name: getattr(other, name) for name in names}
                require(failures, any(getattr(own.config, name) != value for name, value in changes.items()),
                        f"pictures {own_number} and {other_number} share {label}")
                require(failures, rerun(own, dataclasses.replace(own.config, **changes)) != expected,
                        f"{where} {label} gives the same results")

        # The refused write must matter
        refused_lambda = (generated[1].config.lambda_value & 0xF00) | REFUSED_WRITE[1]
        refused = dataclasses.replace(generated[1].config, lambda_value=refused_lambda)
        require(failures, rerun(generated[1], refused) != [result.word() for result in generated[1].results],
                "the refused LAMBDA_LO write would not change picture 1")
        require(failures, searched(generated[0]) >= 3, "picture 0 must be long (searched blocks)")
        require(failures, searched(generated[1]) >= 2, "picture 1 must be long (searched blocks)")
        return failures

    return Case("commit", 404, pictures, check)


# Core reset cases

def reset_a_case():
    config = model.Config(width=5, height=2, target_ref=0, ref_count=2, merge_register=5, lambda_value=0x200,
                          skip_threshold=0, **scales(0, (1, 2), (1, 2, 3, 1, 2, 3, 1, 2)))
    pictures = [PictureSpec(config, intents="search")]

    # Keep every stream busy at the reset: the collocated stream runs a row ahead only in pictures of two rows or more
    def check(generated):
        failures = []
        require(failures, count(generated[0], "search") == 10, "every block of reset_a must be searched")
        return failures

    return Case("reset_a", 505, pictures, check)


def reset_b_case():
    config = model.Config(width=2, height=2, target_ref=1, ref_count=2, merge_register=3, lambda_value=0x100,
                          skip_threshold=300, **scales(1, (1, 2), (1, 2, 3, 1, 2, 3, 1, 2)))
    pictures = [PictureSpec(config, intents=["search", "skip", "skip", "search"])]

    def check(generated):
        failures = []
        require(failures, count(generated[0], "skip") >= 1 and count(generated[0], "search") >= 1,
                "reset_b needs skipped and searched blocks")
        return failures

    return Case("reset_b", 506, pictures, check)


# Merge-only case

def mergeonly_case():
    foreign = model.Config(width=3, height=2, merge_only=1, target_ref=1, ref_count=2, merge_register=2, lambda_value=0x100,
                           skip_threshold=0x200, **scales(1, (1, 2), (1, 2, 1, 2, 3, 4, -1, 2)))
    ordinary = model.Config(width=4, height=2, merge_only=1, target_ref=0, ref_count=3, merge_register=5, lambda_value=0x140,
                            skip_threshold=300, **scales(0, (1, 2, 3), (1, 2, 1, 2, 3, 4, -1, 2)))
    pictures = [
        PictureSpec(foreign, intents="random", fin=FinPolicy(only_ref=0), col=ColPolicy(inter=1.0)),
        PictureSpec(ordinary, intents=["skip", "random", "merge", "far", "random", "skip", "far", "merge"],
                    fin=FinPolicy(intra=0.1, other_ref=0.2, random_vector=0.2, vector_range=400)),
    ]

    def check(generated):
        failures = []
        foreign_picture, ordinary_picture = generated
        require(failures, all(fin.ref == 0 and fin.inter == 1 for fin in foreign_picture.fins),
                "the reference-1 picture needs every neighbour inter on reference 0")
        require(failures, all(col.inter == 1 for col in foreign_picture.cols), "the reference-1 picture needs every collocated entry inter")
        require(failures, count(foreign_picture, "no-candidate") == len(foreign_picture.results),
                f"the reference-1 picture must give no-candidate on every block, got {foreign_picture.kinds()}")
        require(failures, count(ordinary_picture, "merge") >= 2, "the ordinary picture needs merge results")
        require(failures, count(ordinary_picture, "skip") >= 1, "the ordinary picture needs a skip in merge-only mode")
        return failures

    return Case("mergeonly", 606, pictures, check)


# Stalls case

def stalls_case():
    config = model.Config(width=4, height=2, target_ref=0, ref_count=2, merge_register=4, lambda_value=0x180,
                          skip_threshold=300, **scales(0, (1, 2), (1, 2, 3, 4, 1, 2, 3, 4)))
    shared = model.Motion(12, -8, 0, 1)
    pictures = [PictureSpec(config, intents=["search", "skip", "merge", "skip", "search", "merge", "search", "skip"],
                            fin=FinPolicy(ignored_bits=True), col=ColPolicy(ignored_bits=True),
                            fin_overrides={(1, 1): shared, (2, 0): shared, (3, 0): shared})]

    def check(generated):
        failures = []
        picture = generated[0]
        for kind in ("skip", "search", "merge"):
            require(failures, count(picture, kind) >= 1, f"stalls needs a {kind} result")
        require(failures, any(word >> 35 for word in picture.fin_words), "stalls must set ignored write-back bits")
        require(failures, any(word >> 36 for word in picture.col_words), "stalls must set ignored collocated bits")
        require_rules(failures, picture.outcomes[6].trace, ["B1 pruned by A1", "B0 pruned by a B1 not in the list"], "block (2,1)")
        return failures

    return Case("stalls", 707, pictures, check)


# Rows case

def rows_case():
    config = model.Config(width=3, height=5, target_ref=0, ref_count=2, merge_register=5, lambda_value=0x200,
                          skip_threshold=300, **scales(0, (1, 2), (1, 2, 3, 4, -1, 2, 3, 4)))
    intents = ["search", "skip", "merge", "skip", "search", "skip",
               "skip", "search", "merge", "skip", "search", "skip",
               "search", "skip", "skip"]
    pictures = [PictureSpec(config, intents=intents)]

    # Rows of tree blocks start at block indices 0, 6 and 12
    def check(generated):
        failures = []
        kinds = generated[0].kinds()
        for start, end in ((0, 6), (6, 12), (12, 15)):
            row_kinds = kinds[start:end]
            require(failures, "skip" in row_kinds and "search" in row_kinds, f"row from block {start} needs a skip and a search, got {row_kinds}")
        require(failures, {kinds[6], kinds[12]} == {"skip", "search"}, "the two row starts must be one skip and one search")
        return failures

    return Case("rows", 808, pictures, check)


# Corners case

def corners_case():
    flat = model.Config(width=2, height=1, target_ref=0, ref_count=1, merge_register=0, lambda_value=0, skip_threshold=0,
                        spatial_scale=(256, 256, 4095, -4096))
    extreme = model.Config(width=2, height=1, target_ref=1, ref_count=2, merge_register=1, lambda_value=4095, skip_threshold=0,
                           spatial_scale=(-4096, 256, 171, 4095),
                           col_target=(256, 128, 512, 256, -256, 256, 171, 4095),
                           col_ref0=(128, 64, 256, 128, -128, -4096, 85, 4095))
    scaled = model.Config(width=3, height=2, merge_only=1, target_ref=0, ref_count=4, merge_register=5, lambda_value=0x0C0,
                          skip_threshold=300, spatial_scale=(256, -256, 4095, -4096),
                          col_target=(4095, -4096, 256, -256, 512, 171, -171, 128),
                          col_ref0=(4095, -4096, 256, -256, 512, 171, -171, 128))
    tied = model.Config(width=2, height=2, target_ref=0, ref_count=2, merge_register=7, lambda_value=0x040, skip_threshold=256,
                        **scales(0, (1, 2), (1, 2, 3, 4, 1, 2, 3, 4)))
    ties = model.Config(width=2, height=2, target_ref=0, ref_count=1, merge_register=5, lambda_value=0x100, skip_threshold=0)
    still = FinPolicy(intra=0.0, other_ref=0.0, random_vector=0.0, copy_neighbour=0.0)
    no_col = model.Collocated(0, 0, 0, 0)
    pictures = [
        PictureSpec(flat, intents="zero", fin=still, flat_reference=128, flat_current=131,
                    fin_overrides={(0, 0): model.Motion(20000, -20000, 2, 1)},
                    col_overrides={(0, 0): model.Collocated(8, -4, 0, 1), (1, 0): model.Collocated(0, 0, 0, 0)}),
        PictureSpec(extreme, intents="search", fin=still,
                    fin_overrides={(0, 0): model.Motion(32767, 32767, 1, 1)},
                    col_overrides={(0, 0): model.Collocated(-32768, 32767, 5, 1), (1, 0): model.Collocated(-32768, -32768, 3, 1)}),
        PictureSpec(scaled, intents=["skip", "random", "merge", "random", "skip", "merge"],
                    fin=FinPolicy(intra=0.15, other_ref=0.35, random_vector=0.2, vector_range=30000, ignored_bits=True),
                    col=ColPolicy(inter=0.9, vector_range=20000, ignored_bits=True),
                    col_overrides={(0, 0): model.Collocated(300, -300, 1, 0), (1, 1): model.Collocated(-300, 300, 2, 0)}),
        PictureSpec(tied, intents="zero", fin=still, flat_reference=128, flat_current=129),
        # The last two merge indices share a rate, so two zero candidates there tie in cost
        PictureSpec(ties, intents=["search", "search", "search", "zero"], fin=still,
                    col_overrides={position: no_col for position in ((0, 0), (1, 0), (0, 1), (1, 1))},
                    fin_overrides={(0, 0): model.Motion(40, -20, 0, 1), (1, 0): model.Motion(-48, 12, 0, 1),
                                   (0, 1): model.Motion(24, 36, 0, 1)}),
    ]

    def check(generated):
        failures = []
        registers = {picture.config.merge_register for picture in generated}
        require(failures, {0, 1, 5, 7} <= registers, f"MERGE values 0, 1, 5 and 7 must all occur, got {sorted(registers)}")
        flat_picture, extreme_picture, scaled_picture, tied_picture, ties_picture = generated
        require_rules(failures, ties_picture.outcomes[3].trace, ["merge cost tie"], "block (1,1) of the 2x2 tie picture")
        require_rules(failures, flat_picture.rules(), ["merge wins tie with search", "search cost tie", "origin clamped right",
                                                     "origin clamped top", "scale clipped high", "scale clipped low"], "flat picture")
        first_position = flat_picture.results[1]
        origin = flat_picture.outcomes[1].origin
        require(failures, (first_position.mvx, first_position.mvy) == (4 * (origin[0] - 32), 4 * (origin[1] - 16)),
                "the all-tie search must return its first raster position")
        require(failures, extreme_picture.config.lambda_value == 4095, "lambda 4095 picture missing")
        require(failures, count(extreme_picture, "search") == 2, "the lambda 4095 picture must search both blocks")
        require_rules(failures, extreme_picture.rules(), ["origin clamped left", "origin clamped bottom", "mvd with 33 bins",
                                                        "scale clipped high", "scale clipped low", "scale negative factor",
                                                        "merge candidate outside window"], "lambda 4095 picture")
        require(failures, extreme_picture.results[1].cost >= (4095 * 63 + 8) >> 4,
                "the second lambda 4095 result must carry a rate of at least 63 bins")
        require_rules(failures, scaled_picture.rules(), ["zero candidate past ref count", "zero candidate ref 3",
                                                       "scale clipped high", "scale clipped low"], "scaled merge-only picture")
        require_rules(failures, tied_picture.rules(), ["skip SAD tie", "skip SAD at threshold"], "tied picture")
        return failures

    return Case("corners", 909, pictures, check)


# Ring case

def ring_case():
    config = model.Config(width=2, height=2, target_ref=0, ref_count=2, merge_register=3, lambda_value=0x100,
                          skip_threshold=300, **scales(0, (1, 2), (1, 2, 3, 4, 1, 2, 3, 4)))
    pictures = [PictureSpec(config, intents=["skip", "search", "skip", "skip"])]

    def check(generated):
        failures = []
        require(failures, count(generated[0], "search") == 1 and count(generated[0], "skip") == 3,
                f"ring picture must be one search and three skips, got {generated[0].kinds()}")
        return failures

    return Case("ring", 1010, pictures, check)


# Block-order cases

def tree_quadrant(picture, index):
    result = picture.results[index]
    return model.quadrant(result.bx, result.by)


def chosen_source(outcome):
    result = outcome.result
    if not result.merge:
        return None
    return outcome.merge_list[result.merge_index].source


def quadrants_case():
    # Each quadrant's own neighbours decide the result: A0 of a q0 and B0 of a q2 are the block just finished
    config = model.Config(width=4, height=4, target_ref=0, ref_count=2, merge_register=5, lambda_value=0x180,
                          skip_threshold=0, **scales(0, (1, 2), (1, 2, 3, 4, 1, 2, 3, 4)))
    intents = ["search", "search", "source:B0", "search", "source:A0", "search", "source:B0", "search",
               "merge", "search", "source:B0", "search", "source:A0", "search", "source:B0", "merge"]
    varied = FinPolicy(intra=0.05, other_ref=0.25, random_vector=0.3, copy_neighbour=0.2, vector_range=150)
    # Block (2,2) gets four distinct spatial candidates, so that B2 stays out
    distinct = {(1, 2): model.Motion(20, 4, 0, 1), (2, 1): model.Motion(-4, 24, 0, 1), (3, 1): model.Motion(28, -12, 0, 1),
                (1, 3): model.Motion(-36, 8, 0, 1), (1, 1): model.Motion(-52, 36, 0, 1)}
    pictures = [PictureSpec(config, intents=intents, fin=varied, fin_overrides=distinct)]

    def check(generated):
        failures = []
        picture = generated[0]
        sources = {}
        for index, outcome in enumerate(picture.outcomes):
            sources.setdefault(tree_quadrant(picture, index), []).append(chosen_source(outcome))
            quadrant = tree_quadrant(picture, index)
            names = {candidate.source for candidate in outcome.merge_list}
            if quadrant in (1, 2, 3):
                require(failures, "A0" not in names, f"block {index}: A0 listed in quadrant {quadrant}")
            if quadrant == 3:
                require(failures, "B0" not in names, f"block {index}: B0 listed in quadrant 3")
        require(failures, "A0" in sources.get(0, []), "no q0 block chose its A0, the left tree block's q3")
        require(failures, "B0" in sources.get(2, []), "no q2 block chose its B0, the q1 just finished")
        require_rules(failures, picture.rules(), ["A0 available", "AMVP left A0 same ref"], "quadrants picture")
        require_rules(failures, picture.outcomes[12].trace, ["B2 left out after four"], "block (2,2)")
        require(failures, count(picture, "search") >= 6, "quadrants needs searched blocks for the AMVP predictors")
        return failures

    return Case("quadrants", 1201, pictures, check)


def temporal_case():
    # Bottom-right for q0 and q1, from the own q3 and from the next tree block's q2 (n+5, and n+4 beside a
    # half-width tree block); centre for q2 and q3 and where the bottom-right lies outside or is not inter
    odd = model.Config(width=3, height=3, merge_only=1, target_ref=0, ref_count=2, merge_register=5, lambda_value=0x100,
                       skip_threshold=0, **scales(0, (1, 2), (1, 2, 1, 2, 3, 4, -1, 2)))
    even = model.Config(width=4, height=2, target_ref=0, ref_count=2, merge_register=2, lambda_value=0x100,
                        skip_threshold=0, **scales(0, (1, 2), (2, 1, 1, 2, 3, 4, -1, 2)))
    quiet = FinPolicy(intra=0.6, other_ref=0.3, random_vector=0.1, copy_neighbour=0.0)
    pictures = [
        PictureSpec(odd, intents="source:temporal", fin=quiet, col=ColPolicy(inter=1.0, vector_range=100)),
        PictureSpec(even, intents=["source:temporal", "source:temporal", "search", "search",
                                   "source:temporal", "search", "merge", "search"], fin=quiet,
                    col=ColPolicy(inter=1.0, vector_range=100),
                    col_overrides={(3, 1): model.Collocated(40, 40, 2, 0)}),
    ]

    def check(generated):
        failures = []
        rules = rules_of(generated)
        require_rules(failures, rules, ["temporal bottom-right used", "temporal bottom-right outside picture",
                                        "temporal bottom-right not inter", "temporal centre in lower blocks"], "temporal case")
        odd_picture = generated[0]
        # Block (1,0) of the 3x3 picture takes the bottom-right entry of block (2,1), four entries later
        require(failures, "temporal bottom-right used" in odd_picture.outcomes[1].trace, "3x3 block (1,0) must use its bottom-right")
        used = [index for index, outcome in enumerate(odd_picture.outcomes) if chosen_source(outcome) == "temporal"]
        require(failures, len(used) >= 4, f"the 3x3 picture needs results from the temporal candidate, got blocks {used}")
        even_picture = generated[1]
        require(failures, "temporal bottom-right used" in even_picture.outcomes[1].trace, "4x2 block (1,0) must use its bottom-right")
        require(failures, "temporal bottom-right not inter" in even_picture.outcomes[4].trace, "4x2 block (2,0) must fall back to its centre")
        return failures

    return Case("temporal", 1202, pictures, check)


def sizes_case():
    # Partial tree blocks, half-height last rows and narrow pictures' row starts
    base = dict(target_ref=0, ref_count=2, merge_register=4, lambda_value=0x180, skip_threshold=300,
                **scales(0, (1, 2), (1, 2, 1, 3, 2, 4, 1, -1)))
    sizes = ((1, 1), (1, 2), (2, 1), (3, 3), (2, 3), (1, 3), (5, 3))
    steady = FinPolicy(intra=0.05, other_ref=0.15, random_vector=0.15)
    pictures = []
    for number, (width, height) in enumerate(sizes):
        blocks = width * height
        intents = [("search" if (index + number) % 3 == 0 else ("skip" if (index + number) % 3 == 1 else "merge"))
                   for index in range(blocks)]
        pictures.append(PictureSpec(model.Config(width=width, height=height, **base), intents=intents, fin=steady))

    def check(generated):
        failures = []
        got = [(picture.config.width, picture.config.height) for picture in generated]
        require(failures, got == list(sizes), f"sizes must be {sizes}, got {got}")
        three = generated[3]
        require(failures, (three.results[5].bx, three.results[5].by) == (2, 1), "3x3: block 5 must be (2,1), the half-width q2")
        two = generated[4]
        require(failures, (two.results[4].bx, two.results[4].by) == (0, 2) and two.fins[3].inter == 1,
                "2x3: the row start (0,2) must follow its inter B0 (1,1)")
        one = generated[5]
        require(failures, one.fins[1].inter == 1, "1x3: the row start (0,2) must follow its inter B1 (0,1)")
        searched_total = sum(searched(picture) for picture in generated)
        require(failures, searched_total >= 8, "sizes needs searched blocks")
        return failures

    return Case("sizes", 1203, pictures, check)


def hazard_case():
    # Block (2,2) reads B2 = (1,1) from the above-row memory, where the q3 just finished, (1,3), writes
    config = model.Config(width=4, height=4, merge_only=1, target_ref=0, ref_count=2, merge_register=5, lambda_value=0x100,
                          skip_threshold=0, **scales(0, (1, 2), (1, 2, 1, 2, 3, 4, -1, 2)))
    pictures = [PictureSpec(config, intents=["merge"] * 12 + ["source:B2"] + ["merge"] * 3,
                            fin_overrides={(1, 1): model.Motion(-52, 36, 0, 1), (1, 3): model.Motion(8, -8, 0, 0),
                                           (1, 2): model.Motion(20, 4, 0, 1), (2, 1): model.Motion(-4, 24, 0, 1),
                                           (3, 1): model.Motion(28, -12, 0, 1)})]

    def check(generated):
        failures = []
        picture = generated[0]
        outcome = picture.outcomes[12]
        require(failures, (outcome.result.bx, outcome.result.by) == (2, 2), "block 12 must be (2,2)")
        require(failures, chosen_source(outcome) == "B2", f"block (2,2) must choose its B2, got {chosen_source(outcome)}")
        return failures

    return Case("hazard", 1204, pictures, check)


def lead_case():
    # Collocated entries throttled to the lead that the interface requires, with searched and short blocks
    config = model.Config(width=6, height=2, target_ref=0, ref_count=2, merge_register=5, lambda_value=0x200,
                          skip_threshold=300, **scales(0, (1, 2), (1, 2, 3, 1, 2, 3, 1, 2)))
    pictures = [PictureSpec(config, intents=["skip", "source:temporal", "search", "skip", "source:temporal", "skip",
                                             "search", "merge", "skip", "source:temporal", "search", "skip"],
                            col=ColPolicy(inter=0.9, vector_range=60))]

    def check(generated):
        failures = []
        picture = generated[0]
        require(failures, count(picture, "skip") >= 3 and count(picture, "search") >= 2, "lead needs short and searched blocks")
        require(failures, "temporal bottom-right used" in picture.rules(), "lead needs bottom-right entries")
        return failures

    return Case("lead", 1205, pictures, check)


def fills_case():
    # Short blocks at q3 and at q0, where the window fill of the next column runs
    search = model.Config(width=6, height=2, target_ref=0, ref_count=2, merge_register=5, lambda_value=0x200,
                          skip_threshold=1500, **scales(0, (1, 3), (1, 2, 3, 4, 1, 2, 3, 4)))
    merge = dataclasses.replace(search, width=5, height=3, merge_only=1, skip_threshold=0)
    still = FinPolicy(intra=0.0, other_ref=0.0, random_vector=0.0, copy_neighbour=0.0)
    pictures = [
        PictureSpec(search, intents=["search", "search", "search", "skip-near-zero", "skip-near-zero", "search",
                                     "search", "skip-near-zero", "skip-near-zero", "search", "search", "search"],
                    fin=still, col=ColPolicy(inter=0.9, vector_range=8)),
        PictureSpec(merge, intents="merge", fin=FinPolicy(intra=0.05, other_ref=0.1)),
    ]

    def check(generated):
        failures = []
        kinds = generated[0].kinds()
        for index in (3, 4, 7, 8):
            require(failures, kinds[index] == "skip", f"block {index} of the search picture must be a skip, got {kinds[index]}")
        require(failures, [tree_quadrant(generated[0], index) for index in (3, 4, 7, 8)] == [3, 0, 3, 0],
                "the skips must sit at q3 and q0")
        require(failures, count(generated[1], "merge") >= 8, "the merge-only picture needs merge results")
        return failures

    return Case("fills", 1206, pictures, check)


CASES = (workload_case, edges_case, skip_case, wide_case, commit_case, reset_a_case, reset_b_case, mergeonly_case,
         stalls_case, rows_case, corners_case, ring_case, quadrants_case, temporal_case, sizes_case, hazard_case, lead_case,
         fills_case)


# Summary

def describe(case, pictures):
    lines = [f"case {case.name}: {len(pictures)} pictures, {sum(len(p.results) for p in pictures)} blocks"]
    for number, picture in enumerate(pictures):
        config = picture.config
        mode = "merge-only" if config.merge_only else "search"
        kinds = picture.kinds()
        tally = ", ".join(f"{kind} {kinds.count(kind)}" for kind in ("skip", "merge", "search", "no-candidate") if kind in kinds)
        lines.append(f"  picture {number}: {config.width}x{config.height} {mode}, ref {config.target_ref} of {config.ref_count}, "
                     f"MERGE {config.merge_register}, lambda 0x{config.lambda_value:03x}, skip {config.skip_threshold}: {tally}")
    rules = sorted(rules_of(pictures))
    lines.append(f"  rules: {'; '.join(rules)}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the ime engine.")
    parser.add_argument("--output", "--out", type=Path, default=DEFAULT_OUTPUT, help="folder that receives one folder per case")
    parser.add_argument("--case", action="append", help="generate only this case (repeatable)")
    arguments = parser.parse_args()

    selected = [build() for build in CASES]
    if arguments.case:
        unknown = set(arguments.case) - {case.name for case in selected}
        if unknown:
            parser.error(f"unknown case {', '.join(sorted(unknown))}")
        selected = [case for case in selected if case.name in arguments.case]

    failures = []
    covered = set()
    searched_blocks = 0
    for case in selected:
        print(f"case {case.name}: generating", flush=True)
        rng = random.Random(case.seed)
        pictures = [generate_picture(spec, rng, case.seed * 16 + number) for number, spec in enumerate(case.pictures)]
        folder = arguments.output / case.name
        case_files.write_case(folder, case_streams(pictures))
        print(describe(case, pictures), flush=True)
        searched_blocks += sum(searched(picture) for picture in pictures)

        # Check the case's purpose and replay it from its files
        case_failures = [f"{case.name}: {message}" for message in case.check(pictures)]
        case_failures += [f"{case.name}: {message}" for message in case_files.replay(folder)]
        print(f"case {case.name}: {'checks passed, replay matches' if not case_failures else 'FAILED'}", flush=True)
        failures += case_failures
        covered |= rules_of(pictures)

    print(f"searched blocks in all: {searched_blocks}")
    if not arguments.case:
        missing = [rule for rule in REQUIRED_RULES if rule not in covered]
        for rule in missing:
            failures.append(f"coverage: rule '{rule}' occurs in no case")
        print(f"coverage: {len(REQUIRED_RULES) - len(missing)} of {len(REQUIRED_RULES)} rules exercised")

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"gen_cases: {len(failures)} failures")
        return 1
    print("gen_cases: all cases written and checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
