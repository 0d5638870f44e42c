import argparse
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import code as ldpc_code
import gf16

LAYERS = ldpc_code.LAYERS
CHECKS = ldpc_code.SIZE
EDGES = ldpc_code.EDGES
VALUES = 16
STORED_MAX = 63
ZERO_COST = 127
CHECK_CEILING = 8
COST_MIN = -128
COST_MAX = 127
MAX_ITERATIONS = 7

# correction tables, k = 0 to 15
FP = np.array([3, 2, 2, 2, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0])
FM = np.array([0, 6, 4, 3, 2, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0])

STAGE_PAIRS = [(np.array([i for i in range(VALUES) if not i >> t & 1]),
                np.array([i + (1 << t) for i in range(VALUES) if not i >> t & 1])) for t in range(4)]

# FORWARD_INDEX[h][b] = h^-1 b and INVERSE_INDEX[h][a] = h a
FORWARD_INDEX = gf16.MULTIPLY[gf16.INVERSE]
INVERSE_INDEX = gf16.MULTIPLY


def expand(llrs):
    """Costs of the 16 symbol values from four bit LLRs (last axis, bit 0 first)."""
    llrs = np.asarray(llrs, dtype=np.int32)
    decisions = (llrs < 0).astype(np.int32)
    magnitudes = np.abs(llrs)
    bits = (np.arange(VALUES)[:, None] >> np.arange(4)[None, :]) & 1
    differs = bits[None] != decisions.reshape(-1, 1, 4)
    costs = (differs * magnitudes.reshape(-1, 1, 4)).sum(axis=-1)
    return np.minimum(STORED_MAX, costs).reshape(llrs.shape[:-1] + (VALUES,))


def saturate(costs):
    return np.clip(costs, COST_MIN, COST_MAX)


def log_add(s1, c1, s2, c2):
    """Sum of two sign-magnitude log values; the first operand wins a tie of costs."""
    second = c2 < c1
    sa = np.where(second, s2, s1)
    ca = np.where(second, c2, c1)
    sb = np.where(second, s1, s2)
    cb = np.where(second, c1, c2)
    d = cb - ca
    k = np.minimum(d, 15)
    same = sa == sb
    cost = np.where(same, ca - FP[k], np.where(d == 0, ZERO_COST, ca + FM[k]))
    sign = np.where(same | (d > 0), sa, 0)
    return sign, saturate(cost)


def butterfly(si, ci, sj, cj):
    upper = log_add(si, ci, sj, cj)
    lower = log_add(si, ci, 1 - sj, cj)
    return upper, lower


def transform(signs, costs):
    """16-point Walsh-Hadamard transform along the last axis, stages t = 0 to 3."""
    signs = signs.copy()
    costs = costs.copy()
    for low, high in STAGE_PAIRS:
        (su, cu), (sl, cl) = butterfly(signs[..., low], costs[..., low], signs[..., high], costs[..., high])
        signs[..., low], costs[..., low] = su, cu
        signs[..., high], costs[..., high] = sl, cl
    return signs, costs


def forward_permute(q, h):
    return np.take_along_axis(q, FORWARD_INDEX[h], axis=-1)


def inverse_permute(t, h):
    return np.take_along_axis(t, INVERSE_INDEX[h], axis=-1)


def combine(signs, costs):
    """Extrinsic sign and cost of each edge (axis -2) from the normalized forward transforms of the others."""
    normalized = np.clip(costs - costs[..., :1], 0, ZERO_COST)
    total = normalized.sum(axis=-2, keepdims=True)
    parity = np.bitwise_xor.reduce(signs, axis=-2, keepdims=True)
    return parity ^ signs, np.minimum(ZERO_COST, total - normalized)


def ceiling(signs, costs):
    """Inverse transform result as a cost; negative results and costs above the ceiling become the ceiling."""
    return np.where(signs == 0, np.minimum(costs, CHECK_CEILING), CHECK_CEILING)


def normalize(values):
    return np.minimum(STORED_MAX, values - values.min(axis=-1, keepdims=True))


def hard_decision(messages):
    return np.argmin(messages, axis=-1)


def check_node(p, r, h):
    """One layer's checks at once: p and r are (checks, edges, values), h is (checks, edges)."""
    q = p - r
    x = forward_permute(q, h)
    forward = transform(np.zeros_like(x), x)
    extrinsic = combine(*forward)
    inverse = transform(*extrinsic)
    u = inverse_permute(ceiling(*inverse), h)
    w = q + u
    return {"q": q, "forward": forward, "extrinsic": extrinsic, "inverse": inverse, "u": u,
            "w": w, "p_new": normalize(w), "r_new": normalize(u)}


@dataclass
class Result:
    decisions: np.ndarray
    iterations: int
    converged: bool
    max_iter: int


def decode(costs, max_iter=MAX_ITERATIONS, code=None, observe=None):
    """Layered decoding of one frame from its 256 x 16 expanded costs."""
    code = code or ldpc_code.construct()
    max_iter = max(1, max_iter)
    posterior = np.array(costs, dtype=np.int32).reshape(ldpc_code.SYMBOLS, VALUES)
    messages = np.zeros((len(code.variable), VALUES), dtype=np.int32)
    variables = code.variable.reshape(LAYERS, CHECKS, EDGES)
    coefficients = code.coefficient.reshape(LAYERS, CHECKS, EDGES).astype(np.intp)

    converged = False
    for iteration in range(max_iter):
        satisfied = True
        for layer in range(LAYERS):
            v = variables[layer]
            h = coefficients[layer]
            edges = slice(64 * layer, 64 * (layer + 1))
            p = posterior[v]
            r = messages[edges].reshape(CHECKS, EDGES, VALUES) if iteration else np.zeros_like(p)
            values = check_node(p, r, h)

            # syndrome and change flags
            hd = hard_decision(p)
            hd_new = hard_decision(values["p_new"])
            syndrome = np.bitwise_xor.reduce(gf16.MULTIPLY[h, hd], axis=-1)
            change = hd_new != hd
            satisfied &= not syndrome.any() and not change.any()

            posterior[v] = values["p_new"]
            messages[edges] = values["r_new"].reshape(-1, VALUES)
            if observe:
                observe(iteration, layer, dict(values, p=p, r=r, hd=hd, hd_new=hd_new, change=change,
                                               syndrome=syndrome))
        if satisfied:
            converged = True
            break

    return Result(hard_decision(posterior), iteration + 1, converged, max_iter)


def trace(costs, max_iter=MAX_ITERATIONS, code=None):
    """Per-edge values in processing order."""
    code = code or ldpc_code.construct()
    layers = []
    decode(costs, max_iter, code, observe=lambda iteration, layer, values: layers.append((iteration, layer, values)))
    for iteration, layer, values in layers:
        for check in range(CHECKS):
            for e in range(EDGES):
                index = 64 * layer + EDGES * check + e
                record = {"iteration": iteration, "layer": layer, "check": check, "edge": e, "index": index,
                          "variable": int(code.variable[index]), "coefficient": int(code.coefficient[index]),
                          "syndrome": int(values["syndrome"][check])}
                for name, value in values.items():
                    if name == "syndrome":
                        continue
                    if isinstance(value, tuple):
                        record[name] = tuple(part[check, e] for part in value)
                    else:
                        record[name] = value[check, e]
                yield record


# trace field widths in bits per entry, signed values in two's complement and (sign, cost) pairs as {sign, cost}
TRACE_FIELDS = [("p", 6), ("r", 6), ("q", 7), ("forward", 9), ("extrinsic", 8), ("inverse", 9), ("u", 8),
                ("w", 8), ("p_new", 6), ("r_new", 6)]


def pack(value, width):
    if isinstance(value, tuple):
        signs, costs = value
        entries = [int(s) << (width - 1) | int(c) & ((1 << (width - 1)) - 1) for s, c in zip(signs, costs)]
    else:
        entries = [int(c) & ((1 << width) - 1) for c in value]
    word = 0
    for a, entry in enumerate(entries):
        word |= entry << (width * a)
    return f"{word:0{width * VALUES // 4}x}"


def format_record(record):
    lines = [f"iteration {record['iteration']} layer {record['layer']} check {record['check']} edge {record['edge']} "
             f"index {record['index']:03x} variable {record['variable']:02x} coefficient {record['coefficient']:x} "
             f"hd {record['hd']:x} hd_new {record['hd_new']:x} change {int(record['change'])} "
             f"syndrome {record['syndrome']:x}"]
    for name, width in TRACE_FIELDS:
        lines.append(f"  {name:<9} {pack(record[name], width)}")
    return "\n".join(lines)


def read_hex(path, digits_per_frame):
    values = [int(line, 16) for line in Path(path).read_text().split()]
    return [values[i:i + digits_per_frame] for i in range(0, len(values), digits_per_frame)]


def frame_llrs(words):
    llrs = [[(word >> (6 * i) & 63) - (64 if word >> (6 * i) & 32 else 0) for i in range(4)] for word in words]
    return np.array(llrs)


def main():
    parser = argparse.ArgumentParser(
        description="Decode the frames of an LLR vector file, or trace one frame edge by edge. "
                    "Trace vectors are packed with entry a in bits w*a+w-1:w*a, w being 6 for p, r, p_new "
                    "and r_new, 7 for q, 8 for u, w and {sign, cost[6:0]} of extrinsic, 9 for "
                    "{sign, cost[7:0]} of forward and inverse.")
    parser.add_argument("llr", help="LLR vector file (NAME.llr.hex)")
    parser.add_argument("--max-iter", type=int, help="iteration limit; by default from NAME.status.hex, else 7")
    parser.add_argument("--frame", type=int, default=0, help="frame to trace")
    parser.add_argument("--trace", type=int, metavar="N", help="print the first N edges of the frame")
    parser.add_argument("--skip", type=int, default=0, metavar="M", help="start the trace after M edges")
    arguments = parser.parse_args()

    frames = [frame_llrs(words) for words in read_hex(arguments.llr, ldpc_code.SYMBOLS)]
    status_path = Path(arguments.llr.replace(".llr.hex", ".status.hex"))
    limits = [arguments.max_iter] * len(frames)
    if arguments.max_iter is None:
        limits = [MAX_ITERATIONS] * len(frames)
        if status_path.exists():
            limits = [int(line, 16) >> 8 for line in status_path.read_text().split()]

    if arguments.trace is not None:
        frame = arguments.frame
        records = trace(expand(frames[frame]), limits[frame])
        for position, record in enumerate(records):
            if position >= arguments.skip + arguments.trace:
                break
            if position >= arguments.skip:
                print(format_record(record))
        return

    for index, (llrs, limit) in enumerate(zip(frames, limits)):
        result = decode(expand(llrs), limit)
        print(f"frame {index}: max_iter {limit} iterations {result.iterations} converged {int(result.converged)}")


if __name__ == "__main__":
    main()
