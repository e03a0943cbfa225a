# -----------------------------------------------------------------------------
# scheduler.py    bank-conflict-free record order of the store
# -----------------------------------------------------------------------------

import random

from bpd_model import BANKS, filler_record, make_record, record_banks

MAX_RECORDS = 256


# -----------------------------------------------------------------------------
# Order check
# -----------------------------------------------------------------------------

# Returns (address, bank, slots) for every bank that more than one slot of a
# group requests. Slots beyond a record's degree request no bank.
def find_conflicts(words, lanes):
    assert len(words) % lanes == 0
    conflicts = []
    for address in range(len(words) // lanes):
        counts = [0] * BANKS
        for lane in range(lanes):
            for bank in record_banks(words[lanes * address + lane]):
                counts[bank] += 1
        for bank in range(BANKS):
            if counts[bank] > 1:
                conflicts.append((address, bank, counts[bank]))
    return conflicts


def is_conflict_free(words, lanes):
    return not find_conflicts(words, lanes)


def worst_hits(words, lanes, address):
    counts = [0] * BANKS
    for lane in range(lanes):
        for bank in record_banks(words[lanes * address + lane]):
            counts[bank] += 1
    return max(counts)


# -----------------------------------------------------------------------------
# Conflict-free schedule
# -----------------------------------------------------------------------------

def edge_banks(detectors):
    return {index % BANKS for index in detectors}


# First fit over the hyperedges, largest degree first. Each group takes at
# most one slot per bank and keeps a free bank for every empty lane, so that
# a filler can complete it. Returns lists of hyperedge numbers.
def pack_groups(edges, lanes, order):
    groups = []
    used = []
    for edge in order:
        banks = edge_banks(edges[edge][1])
        assert len(banks) == len(edges[edge][1])
        for group, taken in zip(groups, used):
            spare = BANKS - len(taken) - len(banks)
            if len(group) < lanes and not banks & taken and spare >= lanes - len(group) - 1:
                group.append(edge)
                taken |= banks
                break
        else:
            groups.append([edge])
            used.append(set(banks))
    return groups, used


def schedule(edges, lanes, seed=1, attempts=200):
    target = -(-len(edges) // lanes)
    generator = random.Random(seed)
    order = sorted(range(len(edges)), key=lambda edge: -len(edges[edge][1]))
    best = None

    for attempt in range(attempts):
        groups, used = pack_groups(edges, lanes, order)
        if best is None or len(groups) < len(best[0]):
            best = (groups, used)
        if len(groups) <= target:
            break

        # retry with degree classes kept but shuffled within each class
        keyed = [(-len(edges[edge][1]), generator.random(), edge) for edge in range(len(edges))]
        order = [edge for _, _, edge in sorted(keyed)]

    groups, used = best
    assert len(groups) <= MAX_RECORDS
    return groups, used


# Store words in address order. Short groups are completed with filler
# records on free banks, and filler groups pad the store to the requested
# number of addresses.
def schedule_words(edges, lanes, records=None, seed=1):
    groups, used = schedule(edges, lanes, seed)
    if records is None:
        records = len(groups)
    assert len(groups) <= records <= MAX_RECORDS

    words = []
    sources = []
    for group, taken in zip(groups, used):
        free = [bank for bank in range(BANKS) if bank not in taken]
        for edge in group:
            prior, detectors = edges[edge]
            words.append(make_record(prior, detectors))
            sources.append(edge)
        for lane in range(lanes - len(group)):
            words.append(filler_record(free[lane]))
            sources.append(None)

    for _ in range(records - len(groups)):
        for lane in range(lanes):
            words.append(filler_record(lane))
            sources.append(None)

    assert is_conflict_free(words, lanes)
    return words, sources


# -----------------------------------------------------------------------------
# Conflicting order
# -----------------------------------------------------------------------------

# Groups cycle through 1-, 2-, 3- and 4-way hits on one bank, so the last
# group of a 4k-address pass has a 4-way hit. All other banks of a group are
# hit at most once.
def conflicting_words(edges, lanes, records, seed=2):
    generator = random.Random(seed)
    remaining = list(range(len(edges)))
    words = []
    sources = []

    for address in range(records):
        hits = min(address % 4 + 1, lanes)
        while True:
            bank = generator.randrange(BANKS)
            candidates = [edge for edge in remaining if bank in edge_banks(edges[edge][1])]
            if len(candidates) < hits:
                continue
            chosen = generator.sample(candidates, hits)

            counts = [0] * BANKS
            for edge in chosen:
                for other in edge_banks(edges[edge][1]):
                    counts[other] += 1
            if any(counts[other] > 1 for other in range(BANKS) if other != bank):
                continue

            others = [edge for edge in remaining if edge not in chosen]
            generator.shuffle(others)
            for edge in others:
                if len(chosen) == lanes:
                    break
                banks = edge_banks(edges[edge][1])
                if any(counts[other] for other in banks):
                    continue
                chosen.append(edge)
                for other in banks:
                    counts[other] += 1
            if len(chosen) == lanes:
                break

        for edge in chosen:
            remaining.remove(edge)
            prior, detectors = edges[edge]
            words.append(make_record(prior, detectors))
            sources.append(edge)

    return words, sources
