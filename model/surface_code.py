# -----------------------------------------------------------------------------
# surface_code.py    distance-5 rotated surface code error model
# -----------------------------------------------------------------------------

import math
import random

DISTANCE        = 5
ROUNDS          = 10
STABILIZERS     = DISTANCE * DISTANCE - 1
DATA_QUBITS     = DISTANCE * DISTANCE
HYPEREDGES      = 990
LSB_NATS        = 0.5
PRIOR_MAX       = 63

# error probabilities per round
P_X_OR_Z        = 0.005
P_Y             = 0.001
P_MEASUREMENT   = 0.01


# -----------------------------------------------------------------------------
# Lattice
# -----------------------------------------------------------------------------

# A stabilizer at plaquette (row, col) covers the data qubits at its four
# corners (row..row+1, col..col+1) that lie on the 5 x 5 data grid. Its type
# follows the checkerboard, X where row + col is even. Weight-2 stabilizers
# sit on the top and bottom edges for X and on the left and right edges for Z.
def stabilizers():
    result = []
    for row in range(-1, DISTANCE):
        for col in range(-1, DISTANCE):
            kind = "X" if (row + col) % 2 == 0 else "Z"
            top_or_bottom = row in (-1, DISTANCE - 1)
            left_or_right = col in (-1, DISTANCE - 1)
            if top_or_bottom and left_or_right:
                continue
            if top_or_bottom and kind != "X":
                continue
            if left_or_right and kind != "Z":
                continue
            qubits = []
            for data_row in (row, row + 1):
                for data_col in (col, col + 1):
                    if 0 <= data_row < DISTANCE and 0 <= data_col < DISTANCE:
                        qubits.append(DISTANCE * data_row + data_col)
            result.append((kind, tuple(qubits)))
    assert len(result) == STABILIZERS
    return result


def flipped_stabilizers(qubit, pauli):
    flipped = []
    for index, (kind, qubits) in enumerate(stabilizers()):
        if qubit not in qubits:
            continue
        if pauli == "Y" or (pauli == "X" and kind == "Z") or (pauli == "Z" and kind == "X"):
            flipped.append(index)
    return flipped


# -----------------------------------------------------------------------------
# Priors
# -----------------------------------------------------------------------------

def prior_of(probability):
    value = round(math.log((1.0 - probability) / probability) / LSB_NATS)
    return max(0, min(PRIOR_MAX, value))


PRIORS = {
    "X": prior_of(P_X_OR_Z),
    "Z": prior_of(P_X_OR_Z),
    "Y": prior_of(P_Y),
    "M": prior_of(P_MEASUREMENT),
}

PROBABILITIES = {
    "X": P_X_OR_Z,
    "Z": P_X_OR_Z,
    "Y": P_Y,
    "M": P_MEASUREMENT,
}


# -----------------------------------------------------------------------------
# Detector error model
# -----------------------------------------------------------------------------

# Each mechanism is (kind, round, qubit or stabilizer, detectors). Data errors
# come first, round by round, then the measurement errors.
def mechanisms():
    result = []
    for window_round in range(ROUNDS):
        for qubit in range(DATA_QUBITS):
            for pauli in ("X", "Y", "Z"):
                detectors = [STABILIZERS * window_round + stabilizer
                             for stabilizer in flipped_stabilizers(qubit, pauli)]
                result.append((pauli, window_round, qubit, detectors))
    for window_round in range(ROUNDS):
        for stabilizer in range(STABILIZERS):
            detectors = [STABILIZERS * window_round + stabilizer]
            if window_round + 1 < ROUNDS:
                detectors.append(STABILIZERS * (window_round + 1) + stabilizer)
            result.append(("M", window_round, stabilizer, detectors))

    assert len(result) == HYPEREDGES
    assert all(1 <= len(item[3]) <= 4 for item in result)
    return result


def hyperedges():
    return [(PRIORS[kind], detectors) for kind, _, _, detectors in mechanisms()]


# -----------------------------------------------------------------------------
# Sampler
# -----------------------------------------------------------------------------

# Detection events of consecutive rounds. A data error flips the detectors of
# its own round, and a measurement error those of its round and the next.
def sample_rounds(count, seed):
    generator = random.Random(seed)
    events = [0] * (count + 1)
    flips = {(qubit, pauli): flipped_stabilizers(qubit, pauli)
             for qubit in range(DATA_QUBITS) for pauli in ("X", "Y", "Z")}

    for round_index in range(count):
        for qubit in range(DATA_QUBITS):
            for pauli in ("X", "Y", "Z"):
                if generator.random() < PROBABILITIES[pauli]:
                    for stabilizer in flips[(qubit, pauli)]:
                        events[round_index] ^= 1 << stabilizer
        for stabilizer in range(STABILIZERS):
            if generator.random() < P_MEASUREMENT:
                events[round_index] ^= 1 << stabilizer
                events[round_index + 1] ^= 1 << stabilizer
    return events[:count]
