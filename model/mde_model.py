# Mode decision reference model

import argparse
import sys
from dataclasses import dataclass, field

from model import mde_intra
from model.mde_interp import PatchPlanes, standard_block, standard_inside
from model.mde_satd import quadrant_sums, satd_8x8
from model.mde_transform import reconstruct_block

COST_BITS = 20
COST_MAX = (1 << COST_BITS) - 1

SKIP = 0
INTER = 1
INTRA = 2
TYPE_NAMES = ("skip", "inter", "intra")

P16X16 = 0
P16X8 = 1
P8X16 = 2
P8X8 = 3
PARTITION_NAMES = ("16x16", "16x8", "8x16", "8x8")

FIRST_STEP = ((0, 0), (-2, -2), (0, -2), (2, -2), (-2, 0), (2, 0), (-2, 2), (0, 2), (2, 2))
SECOND_STEP = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))

# Partition parts as quadrant lists, in the order 16x16, top, bottom, left, right, Q0 to Q3
PARTS = ((0, 1, 2, 3), (0, 1), (2, 3), (0, 2), (1, 3), (0,), (1,), (2,), (3,))
PART_NAMES = ("16x16", "16x8 top", "16x8 bottom", "8x16 left", "8x16 right",
              "8x8 q0", "8x8 q1", "8x8 q2", "8x8 q3")

# Parts of each partition and the part that holds each 8x8 block
PARTITION_PARTS = ((0,), (1, 2), (3, 4), (5, 6, 7, 8))
BLOCK_PART = ((0, 0, 0, 0), (1, 1, 2, 2), (3, 4, 3, 4), (5, 6, 7, 8))
PARTITION_BITS = (3, 5, 5, 7)

SKIP_BITS = 1
INTRA_MB_BITS = 5
MODE_BITS_PREDICTED = 1
MODE_BITS_OTHER = 4

BLOCK_ORIGIN = ((0, 0), (0, 8), (8, 0), (8, 8))


def saturate(value):
    # Costs stay below 2^19, so a wider sum means a modelling error
    if value >= COST_MAX:
        raise ValueError(f"cost {value} does not fit {COST_BITS} bits")
    return value


def rate(lambda_value, bits):
    return (lambda_value * bits) >> 4


def se_bits(value):
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


def vector_bits(vector, predicted):
    return se_bits(vector[0] - predicted[0]) + se_bits(vector[1] - predicted[1])


def median(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _field(value, bits, name, signed=False):
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


# Table and events

@dataclass(frozen=True)
class Table:
    lambdas: tuple = (20, 16, 12, 8)
    skip_threshold: int = 0
    intra_threshold: int = 0
    width_minus_1: int = 119

    def __post_init__(self):
        object.__setattr__(self, "lambdas", tuple(self.lambdas))
        if len(self.lambdas) != 4:
            raise ValueError("a table has four lambdas")
        for value in self.lambdas:
            _field(value, 8, "lambda")
        _field(self.skip_threshold, 12, "skip_threshold")
        _field(self.intra_threshold, 12, "intra_threshold")
        _field(self.width_minus_1, 8, "width_minus_1")

    def to_ring(self):
        value = 0
        for index, lambda_value in enumerate(self.lambdas):
            value |= lambda_value << (8 * index)
        value |= self.skip_threshold << 32
        value |= self.intra_threshold << 44
        value |= self.width_minus_1 << 56
        return value

    @classmethod
    def from_ring(cls, value):
        return cls(lambdas=[(value >> (8 * index)) & 0xFF for index in range(4)],
                   skip_threshold=(value >> 32) & 0xFFF,
                   intra_threshold=(value >> 44) & 0xFFF,
                   width_minus_1=(value >> 56) & 0xFF)


DEFAULT_TABLE = Table()


@dataclass
class Macroblock:
    tag: int
    mb_x: int
    mb_y: int
    frame_start: int
    roi: int
    qp: int
    cand: list
    pixels: list
    patches: list

    def __post_init__(self):
        _field(self.tag, 4, "tag")
        _field(self.mb_x, 8, "mb_x")
        _field(self.mb_y, 8, "mb_y")
        _field(int(self.frame_start), 1, "frame_start")
        _field(self.roi, 2, "roi")
        _field(self.qp, 6, "qp")
        self.cand = [tuple(vector) for vector in self.cand]
        if len(self.cand) != 2:
            raise ValueError("a macroblock has two candidates")
        for vector in self.cand:
            _field(vector[0], 9, "candidate x", signed=True)
            _field(vector[1], 9, "candidate y", signed=True)
        if len(self.pixels) != 16 or any(len(row) != 16 for row in self.pixels):
            raise ValueError("a macroblock has 16 rows of 16 pixels")
        if len(self.patches) != 2 or any(len(patch) != 24 or any(len(row) != 24 for row in patch)
                                         for patch in self.patches):
            raise ValueError("a macroblock has two patches of 24 rows of 24 pixels")


@dataclass
class TableLoad:
    table: Table


@dataclass
class CoreReset:
    pass


# Beats

def ref_beats(mb):
    beats = []
    for patch in mb.patches:
        flat = [pixel for row in patch for pixel in row]
        for beat in range(18):
            data = 0
            for index, pixel in enumerate(flat[32 * beat:32 * beat + 32]):
                data |= _field(pixel, 8, "patch pixel") << (8 * index)
            beats.append((1 if not beats else 0, mb.tag, data))
    return beats


def mb_beats(mb):
    header0 = (mb.tag | (mb.mb_x << 4) | (mb.mb_y << 12) | (int(mb.frame_start) << 20)
               | (mb.roi << 21) | (mb.qp << 23))
    header1 = 0
    for index, (x, y) in enumerate(mb.cand):
        header1 |= (_field(x, 9, "candidate x", True) << (18 * index))
        header1 |= (_field(y, 9, "candidate y", True) << (18 * index + 9))
    beats = [(1, header0), (0, header1)]
    for beat in range(32):
        row = mb.pixels[beat // 2]
        data = 0
        for index, pixel in enumerate(row[8 * (beat % 2):8 * (beat % 2) + 8]):
            data |= _field(pixel, 8, "pixel") << (8 * index)
        beats.append((0, data))
    return beats


def macroblock_from_beats(ref, mb):
    header0 = mb[0][1]
    header1 = mb[1][1]
    cand = [(_signed(header1 >> (18 * index), 9), _signed(header1 >> (18 * index + 9), 9))
            for index in range(2)]
    pixels = [[0] * 16 for _ in range(16)]
    for beat in range(32):
        data = mb[2 + beat][1]
        for index in range(8):
            pixels[beat // 2][8 * (beat % 2) + index] = (data >> (8 * index)) & 0xFF
    patches = []
    for patch in range(2):
        flat = []
        for beat in range(18):
            data = ref[18 * patch + beat][2]
            flat.extend((data >> (8 * index)) & 0xFF for index in range(32))
        patches.append([flat[24 * row:24 * row + 24] for row in range(24)])
    return Macroblock(tag=header0 & 0xF, mb_x=(header0 >> 4) & 0xFF, mb_y=(header0 >> 12) & 0xFF,
                      frame_start=(header0 >> 20) & 1, roi=(header0 >> 21) & 3,
                      qp=(header0 >> 23) & 0x3F, cand=cand, pixels=pixels, patches=patches)


@dataclass
class Decision:
    tag: int
    mb_x: int
    mb_y: int
    mb_type: int
    partition: int
    intra_modes: list
    roi: int
    qp: int
    skip_tested: int
    intra_tested: int
    early_skip: int
    best_cost: int
    skip_cost: int
    inter_cost: int
    intra_cost: int
    mv: list
    cand: list
    recon: dict = field(default_factory=dict, repr=False)

    def beats(self):
        beat0 = (self.tag | (self.mb_x << 4) | (self.mb_y << 12) | (self.mb_type << 20)
                 | (self.partition << 22))
        for block, mode in enumerate(self.intra_modes):
            beat0 |= mode << (24 + 3 * block)
        beat0 |= (self.roi << 36) | (self.qp << 38)
        beat0 |= (self.skip_tested << 44) | (self.intra_tested << 45) | (self.early_skip << 46)
        beat0 |= (self.best_cost << 48) | (self.skip_cost << 68)
        beat0 |= (self.inter_cost << 88) | (self.intra_cost << 108)
        beat1 = 0
        for block, (x, y) in enumerate(self.mv):
            beat1 |= _field(x, 12, "mv_x", signed=True) << (24 * block)
            beat1 |= _field(y, 12, "mv_y", signed=True) << (24 * block + 12)
            beat1 |= self.cand[block] << (96 + block)
        return beat0, beat1

    @classmethod
    def from_beats(cls, beat0, beat1):
        return cls(tag=beat0 & 0xF, mb_x=(beat0 >> 4) & 0xFF, mb_y=(beat0 >> 12) & 0xFF,
                   mb_type=(beat0 >> 20) & 3, partition=(beat0 >> 22) & 3,
                   intra_modes=[(beat0 >> (24 + 3 * block)) & 7 for block in range(4)],
                   roi=(beat0 >> 36) & 3, qp=(beat0 >> 38) & 0x3F,
                   skip_tested=(beat0 >> 44) & 1, intra_tested=(beat0 >> 45) & 1,
                   early_skip=(beat0 >> 46) & 1, best_cost=(beat0 >> 48) & COST_MAX,
                   skip_cost=(beat0 >> 68) & COST_MAX, inter_cost=(beat0 >> 88) & COST_MAX,
                   intra_cost=(beat0 >> 108) & COST_MAX,
                   mv=[(_signed(beat1 >> (24 * block), 12), _signed(beat1 >> (24 * block + 12), 12))
                       for block in range(4)],
                   cand=[(beat1 >> (96 + block)) & 1 for block in range(4)])

    def summary(self):
        kind = TYPE_NAMES[self.mb_type]
        if self.mb_type == INTER:
            kind += " " + PARTITION_NAMES[self.partition]
        if self.mb_type == INTRA:
            kind += " modes " + " ".join(str(mode) for mode in self.intra_modes)
        return (f"tag {self.tag} mb ({self.mb_x}, {self.mb_y}) {kind} best {self.best_cost} "
                f"skip {self.skip_cost} inter {self.inter_cost} intra {self.intra_cost} "
                f"mv {' '.join(f'({x},{y})c{c}' for (x, y), c in zip(self.mv, self.cand))}")


# Neighbor context

@dataclass
class LeftContext:
    mb_type: int
    modes: tuple
    vectors: tuple
    right_column: list


@dataclass
class ColumnWord:
    mb_type: int
    modes: tuple
    vectors: tuple
    bottom_row: list


@dataclass
class Neighbors:
    left: LeftContext = None
    above: ColumnWord = None
    above_right: ColumnWord = None
    above_left: ColumnWord = None


@dataclass
class Job:
    index: int
    cand: int
    step: int
    offset: tuple
    vector: tuple
    quadrants: tuple
    bits: int
    part_costs: tuple
    cost16: int


@dataclass
class Skip:
    tested: int = 0
    cost: int = COST_MAX
    cand: int = 0
    offset: tuple = None


def pixels_text(values):
    return "-" if values is None else " ".join(map(str, values))


def inter_vector(neighbor, block_vector):
    if neighbor is None or neighbor.mb_type == INTRA:
        return (0, 0)
    return block_vector


def predicted_vector(neighbors):
    left, above = neighbors.left, neighbors.above
    vector_a = inter_vector(left, left.vectors[0] if left else None)
    vector_b = inter_vector(above, above.vectors[0] if above else None)

    # Fall back to above-left only when above-right does not exist, not when it is intra
    if neighbors.above_right:
        vector_c = inter_vector(neighbors.above_right, neighbors.above_right.vectors[0])
    elif neighbors.above_left:
        vector_c = inter_vector(neighbors.above_left, neighbors.above_left.vectors[1])
    else:
        vector_c = (0, 0)
    predicted = (median(vector_a[0], vector_b[0], vector_c[0]),
                 median(vector_a[1], vector_b[1], vector_c[1]))
    return predicted, (vector_a, vector_b, vector_c)


def run_inter_jobs(mb, planes, predicted, lambda_value, candidates, log):
    jobs = []

    def run_job(cand, step, offset):
        prediction = planes[cand].block(*offset)
        quadrants = quadrant_sums(mb.pixels, prediction)
        vector = (4 * mb.cand[cand][0] + offset[0], 4 * mb.cand[cand][1] + offset[1])
        bits = vector_bits(vector, predicted)
        vector_rate = rate(lambda_value, bits)
        part_costs = tuple(saturate(sum(quadrants[q] for q in part) + vector_rate)
                           for part in PARTS)

        # Include the 16x16 partition term, which matters for intra pruning
        cost16 = saturate(part_costs[0] + rate(lambda_value, PARTITION_BITS[P16X16]))
        job = Job(len(jobs), cand, step, offset, vector, quadrants, bits, part_costs, cost16)
        jobs.append(job)
        return job

    # Run first steps, then second steps around each best first-step offset
    first_best = {}
    for cand in candidates:
        step_jobs = [run_job(cand, 1, offset) for offset in FIRST_STEP]
        first_best[cand] = min(step_jobs, key=lambda job: (job.cost16, job.index))
    if len(candidates) == 2:
        for cand in candidates:
            bx, by = first_best[cand].offset
            for ox, oy in SECOND_STEP:
                run_job(cand, 2, (bx + ox, by + oy))

    if log:
        for job in jobs:
            log(f"  job {job.index:2d} c{job.cand} step {job.step} offset "
                f"({job.offset[0]:3d},{job.offset[1]:3d}) mv ({job.vector[0]},{job.vector[1]}) "
                f"q {' '.join(map(str, job.quadrants))} bits {job.bits} cost16 {job.cost16}")
        for cand in candidates:
            log(f"  best first step c{cand} offset {first_best[cand].offset} "
                f"cost16 {first_best[cand].cost16}")
    return jobs, first_best


def choose_partition(jobs, lambda_value, log):
    # Keep the best job of every part, earlier job on a tie
    best_parts = []
    for part in range(len(PARTS)):
        best = jobs[0]
        for job in jobs[1:]:
            if job.part_costs[part] < best.part_costs[part]:
                best = job
        best_parts.append(best)

    # Cost the partitions, first partition on a tie
    partition_costs = []
    for partition, parts in enumerate(PARTITION_PARTS):
        total = sum(best_parts[part].part_costs[part] for part in parts)
        partition_costs.append(saturate(total + rate(lambda_value, PARTITION_BITS[partition])))
    partition = min(range(4), key=lambda index: (partition_costs[index], index))

    if log:
        for part, name in enumerate(PART_NAMES):
            job = best_parts[part]
            log(f"  part {name:11s} job {job.index:2d} mv {job.vector} "
                f"cost {job.part_costs[part]}")
        log("  partitions " + " ".join(f"{PARTITION_NAMES[index]} {partition_costs[index]}"
                                       for index in range(4))
            + f" -> {PARTITION_NAMES[partition]}")
    return partition, partition_costs[partition], best_parts


def evaluate_skip(mb, planes, predicted, lambda_value, candidates, log):
    for cand in candidates:
        offset = (predicted[0] - 4 * mb.cand[cand][0], predicted[1] - 4 * mb.cand[cand][1])
        if standard_inside(*offset):
            quadrants = quadrant_sums(mb.pixels, planes[cand].block(*offset))
            cost = saturate(sum(quadrants) + rate(lambda_value, SKIP_BITS))
            if log:
                log(f"  skip c{cand} offset {offset} q {' '.join(map(str, quadrants))} "
                    f"cost {cost}")
            return Skip(1, cost, cand, offset)
    if log:
        log("  skip not tested, outside the patches")
    return Skip()


def intra_neighbors(block, recon, neighbors):
    left, above = neighbors.left, neighbors.above
    if block == 0:
        # Block 0 also takes rows 8 to 15 of the left column as its lower left pixels
        row = list(above.bottom_row) if above else None
        side = list(left.right_column) if left else None
        corner = neighbors.above_left.bottom_row[15] if neighbors.above_left else None
    elif block == 1:
        row = None
        if above:
            if neighbors.above_right:
                extension = neighbors.above_right.bottom_row[0:8]
            else:
                extension = [above.bottom_row[15]] * 8
            row = above.bottom_row[8:16] + extension
        side = [pixels[7] for pixels in recon[0]]
        corner = above.bottom_row[7] if above else None
    elif block == 2:
        row = recon[0][7] + recon[1][7]
        side = left.right_column[8:16] if left else None
        corner = left.right_column[7] if left else None
    else:
        row = recon[1][7] + [recon[1][7][7]] * 8
        side = [pixels[7] for pixels in recon[2]]
        corner = recon[0][7][7]
    return row, side, corner


def intra_mode(neighbor, index):
    if neighbor is None or neighbor.mb_type != INTRA:
        return None
    return neighbor.modes[index]


def run_intra_loop(mb, qp, lambda_value, neighbors, log):
    recon = {}
    modes = [None] * 4
    total = 0
    for block in range(4):
        top, left_edge = BLOCK_ORIGIN[block]
        row, side, corner = intra_neighbors(block, recon, neighbors)

        # Predict the mode from the left and above blocks
        left_mode = (intra_mode(neighbors.left, 0), modes[0],
                     intra_mode(neighbors.left, 1), modes[2])[block]
        above_mode = (intra_mode(neighbors.above, 0), intra_mode(neighbors.above, 1),
                      modes[0], modes[1])[block]
        if left_mode is None or above_mode is None:
            predicted_mode = mde_intra.DC
        else:
            predicted_mode = min(left_mode, above_mode)

        # Cost every available mode, lower mode on a tie
        original = [pixels[left_edge:left_edge + 8] for pixels in mb.pixels[top:top + 8]]
        best = None
        costs = []
        for mode in mde_intra.available_modes(row, side, corner):
            prediction = mde_intra.predict(mode, row, side, corner)
            satd = satd_8x8(original, prediction)
            bits = MODE_BITS_PREDICTED if mode == predicted_mode else MODE_BITS_OTHER
            cost = saturate(satd + rate(lambda_value, bits))
            costs.append((mode, satd, cost))
            if best is None or cost < best[2]:
                best = (mode, prediction, cost)
        mode, prediction, cost = best
        modes[block] = mode
        total += cost

        # Reconstruct with the chosen mode
        recon[block] = reconstruct_block(original, prediction, qp)
        if log:
            log(f"  intra block {block} A {pixels_text(row)} | L {pixels_text(side)} | "
                f"Q {'-' if corner is None else corner} | predicted mode {predicted_mode}")
            log("    " + ", ".join(f"mode {m} satd {s} cost {c}" for m, s, c in costs)
                + f" -> mode {mode} cost {cost}")
            log(f"    recon right column {pixels_text([pixels[7] for pixels in recon[block]])} "
                f"bottom row {pixels_text(recon[block][7])}")

    intra_cost = saturate(total + rate(lambda_value, INTRA_MB_BITS))
    if log:
        log(f"  intra cost {intra_cost}")
    return intra_cost, modes, recon


class Engine:

    def __init__(self):
        self.active = DEFAULT_TABLE
        self.pending = None
        self.restart = True
        self.left = None
        self.held = None
        self.columns = {}

    def push(self, event, trace=None):
        if isinstance(event, TableLoad):
            self.pending = event.table
            return None
        if isinstance(event, CoreReset):
            # Keep the column stores, which a core reset leaves as they are
            self.active = DEFAULT_TABLE
            self.pending = None
            self.restart = True
            self.left = None
            self.held = None
            return None
        if isinstance(event, Macroblock):
            return self.decide(event, trace)
        raise TypeError(f"unknown event {event!r}")

    def _read_column(self, column):
        if column not in self.columns:
            raise ValueError(f"word {column} of the column stores is read before it was written")
        return self.columns[column]

    def _neighbors(self, mb, table):
        if self.restart:
            return Neighbors()
        neighbors = Neighbors()
        if mb.mb_x > 0:
            if self.left is None:
                raise ValueError("left neighbor expected but no macroblock came before")
            neighbors.left = self.left
        if mb.mb_y > 0:
            neighbors.above = self._read_column(mb.mb_x)
            if mb.mb_x < table.width_minus_1:
                neighbors.above_right = self._read_column(mb.mb_x + 1)
            if mb.mb_x > 0:
                if self.held is None:
                    raise ValueError("above-left neighbor expected but word mb_x-1 was not held")
                neighbors.above_left = self.held
        return neighbors

    def decide(self, mb, trace=None):
        log = trace.append if trace is not None else None

        # Activate a pending table at frame start
        if mb.frame_start:
            if (mb.mb_x, mb.mb_y) != (0, 0):
                raise ValueError(f"frame_start on macroblock ({mb.mb_x}, {mb.mb_y})")
            if self.pending is not None:
                self.active = self.pending
                self.pending = None
            self.restart = False
        table = self.active
        lambda_value = table.lambdas[mb.roi]
        qp = mb.qp
        candidates = (0, 1) if mb.roi != 0 else (0,)

        # Read the neighbors, holding word mb_x before this macroblock writes it
        neighbors = self._neighbors(mb, table)
        self.held = self.columns.get(mb.mb_x)
        predicted, (vector_a, vector_b, vector_c) = predicted_vector(neighbors)
        if log:
            log(f"mb tag {mb.tag} ({mb.mb_x}, {mb.mb_y}) frame_start {int(mb.frame_start)} "
                f"roi {mb.roi} qp {qp} lambda {lambda_value} "
                f"cand0 {mb.cand[0]} cand1 {mb.cand[1]}")
            log(f"  table lambdas {list(table.lambdas)} skip_threshold {table.skip_threshold} "
                f"intra_threshold {table.intra_threshold} width_minus_1 {table.width_minus_1}")
            log(f"  neighbors left {int(neighbors.left is not None)} "
                f"above {int(neighbors.above is not None)} "
                f"above_right {int(neighbors.above_right is not None)} "
                f"above_left {int(neighbors.above_left is not None)}")
            log(f"  predicted vector {predicted} from A {vector_a} B {vector_b} C {vector_c}")

        # Evaluate inter and skip
        planes = [PatchPlanes(patch) for patch in mb.patches]
        jobs, first_best = run_inter_jobs(mb, planes, predicted, lambda_value, candidates, log)
        partition, inter_cost, best_parts = choose_partition(jobs, lambda_value, log)
        skip = evaluate_skip(mb, planes, predicted, lambda_value, candidates, log)

        # Prune
        # An early skip reports intra_tested 0 even if an intra round had already been issued
        early_skip = int(skip.tested and skip.cost <= 16 * table.skip_threshold)
        run_intra = (len(candidates) == 2 and not early_skip
                     and first_best[0].cost16 > 16 * table.intra_threshold)
        if log:
            log(f"  early skip {early_skip} (limit {16 * table.skip_threshold}), intra rounds "
                f"{int(run_intra)} (c0 best cost16 {first_best[0].cost16}, "
                f"limit {16 * table.intra_threshold})")

        intra_cost = COST_MAX
        intra_modes = [0, 0, 0, 0]
        blocks = {}
        if run_intra:
            intra_cost, intra_modes, blocks = run_intra_loop(mb, qp, lambda_value, neighbors, log)

        # Decide, skip first and intra last on a tie
        if early_skip:
            mb_type = SKIP
            inter_cost = COST_MAX
            intra_cost = COST_MAX
            best_cost = skip.cost
        else:
            options = [(inter_cost, INTER)]
            if skip.tested:
                options.insert(0, (skip.cost, SKIP))
            if run_intra:
                options.append((intra_cost, INTRA))
            best_cost, mb_type = min(options)
        if mb_type != INTER:
            partition = P16X16
        if mb_type != INTRA:
            intra_modes = [0, 0, 0, 0]

        # Give every block its vector and patch
        if mb_type == SKIP:
            vectors = [predicted] * 4
            block_cands = [skip.cand] * 4
        elif mb_type == INTER:
            block_jobs = [best_parts[part] for part in BLOCK_PART[partition]]
            vectors = [job.vector for job in block_jobs]
            block_cands = [job.cand for job in block_jobs]
        else:
            vectors = [(0, 0)] * 4
            block_cands = [0] * 4

        # Reconstruct blocks 1 to 3 of skip and inter macroblocks
        if mb_type != INTRA:
            blocks = {}
            for block in (1, 2, 3):
                top, left_edge = BLOCK_ORIGIN[block]
                if mb_type == SKIP:
                    blocks[block] = standard_block(mb.patches[skip.cand], *skip.offset, top, left_edge, 8, 8)
                    continue
                job = block_jobs[block]
                if log:
                    log(f"  recon block {block} from job {job.index} c{job.cand} "
                        f"offset {job.offset}")
                prediction = standard_block(mb.patches[job.cand], *job.offset, top, left_edge, 8, 8)
                original = [pixels[left_edge:left_edge + 8] for pixels in mb.pixels[top:top + 8]]
                blocks[block] = reconstruct_block(original, prediction, qp)
        right_column = [pixels[7] for pixels in blocks[1]] + [pixels[7] for pixels in blocks[3]]
        bottom_row = blocks[2][7] + blocks[3][7]

        decision = Decision(tag=mb.tag, mb_x=mb.mb_x, mb_y=mb.mb_y, mb_type=mb_type,
                            partition=partition, intra_modes=list(intra_modes), roi=mb.roi,
                            qp=qp, skip_tested=skip.tested, intra_tested=int(run_intra),
                            early_skip=early_skip, best_cost=best_cost, skip_cost=skip.cost,
                            inter_cost=inter_cost, intra_cost=intra_cost, mv=list(vectors),
                            cand=list(block_cands),
                            recon={"right_column": right_column, "bottom_row": bottom_row,
                                   "blocks": blocks, "predicted_vector": predicted})

        # Pass the context on to the next macroblocks
        self.left = LeftContext(mb_type, (intra_modes[1], intra_modes[3]),
                                (vectors[1], vectors[3]), right_column)
        self.columns[mb.mb_x] = ColumnWord(mb_type, (intra_modes[2], intra_modes[3]),
                                           (vectors[2], vectors[3]), bottom_row)

        if log:
            log(f"  decision {decision.summary()}")
            log(f"  recon right column {pixels_text(right_column)}")
            log(f"  recon bottom row   {pixels_text(bottom_row)}")
            beat0, beat1 = decision.beats()
            log(f"  beats {beat0:032x} {beat1:032x}")
        return decision


def decide_stream(events, trace=None):
    engine = Engine()
    decisions = []
    for event in events:
        decision = engine.push(event, trace)
        if decision is not None:
            decisions.append(decision)
    return decisions


def main(argv=None):
    from model.mde_stream import read_stream

    parser = argparse.ArgumentParser(description="Run the Cliffrose-MDE reference model on a stream")
    parser.add_argument("stream", nargs="?", help="JSON stream file")
    parser.add_argument("--trace", metavar="FILE", help="print every job of every macroblock")
    parser.add_argument("--beats", action="store_true", help="print the decision beats in hex")
    args = parser.parse_args(argv)
    path = args.trace or args.stream
    if path is None:
        parser.error("give a stream file")

    events = read_stream(path)
    engine = Engine()
    count = 0
    for event in events:
        trace = [] if args.trace else None
        decision = engine.push(event, trace)
        if trace:
            print("\n".join(trace))
        if isinstance(event, TableLoad):
            print(f"table load {event.table.to_ring():016x}")
        elif isinstance(event, CoreReset):
            print("core reset")
        elif decision is not None and not args.trace:
            if args.beats:
                beat0, beat1 = decision.beats()
                print(f"{beat0:032x} {beat1:032x}")
            else:
                print(decision.summary())
        if decision is not None:
            count += 1
    print(f"{count} macroblocks decided", file=sys.stderr)
    return 0


if __name__ == "__main__":
    # Run the imported module so that stream events and the engine share one set of classes
    from model import mde_model
    sys.exit(mde_model.main())
