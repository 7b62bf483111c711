"""Reference model of the merge and version filter, at the level of the ports.

The model takes each job's configuration and the beats of its runs, and gives
the wr_data beats that the engine must send, ending with the end-of-merge
beat. It also packs the control ring word, reads and writes the bench's case
files, and counts the tied pairs that the merge array hands to the tie
resolver.
"""

import dataclasses
import sys

# beat fields
KEY_BYTES = 32
KEY_LSB = 0
LEN_LSB = 256
SEQ_LSB = 264
TYPE_LSB = 320
VREF_LSB = 328
LEN_MASK = (1 << 6) - 1
SEQ_MASK = (1 << 56) - 1
TYPE_MASK = (1 << 8) - 1
VREF_MASK = (1 << 64) - 1
KEY_MASK = (1 << 256) - 1
BEAT_MASK = (1 << 512) - 1
UNUSED_MASK = (((1 << 120) - 1) << 392) | (0b11 << 262)
TYPE_DELETE = 0x00

# merge array tag and length code
TAG_LSB = 192
LCODE_LONG = 9

# control ring word
RING_BITS = 478
RING_STATUS_MASK = 0xF
RING_LOAD_BIT = 4
RING_LEVEL_BIT = 5
RING_MASK_LSB = 6
RING_SNAP_LSB = 22
RING_SNAP_STRIDE = 57
SNAPSHOTS = 8
MAX_RUNS = 16

# case file words
CASE_CONFIG = 0x01
CASE_BEAT = 0x02
CASE_END_OF_RUN = 0x03
CASE_RECORD = 0x04
CASE_END_OF_MERGE = 0x05
CASE_END = 0xFF
CASE_DIGITS = 132


@dataclasses.dataclass(frozen=True)
class Record:
    key: bytes
    seq: int
    kind: int
    vref: int
    run: int = 0

    @property
    def key_number(self):
        return int.from_bytes(self.key.ljust(KEY_BYTES, b"\0"), "big")

    @property
    def is_deletion(self):
        return self.kind == TYPE_DELETE


@dataclasses.dataclass(frozen=True)
class Config:
    run_mask: int
    level: bool = False
    snapshots: tuple = ()

    def snapshot_list(self):
        padded = list(self.snapshots) + [(0, False)] * (SNAPSHOTS - len(self.snapshots))
        return padded[:SNAPSHOTS]

    @property
    def valid_mask(self):
        return sum(1 << i for i, (_, valid) in enumerate(self.snapshot_list()) if valid)

    def runs(self):
        return [run for run in range(MAX_RUNS) if self.run_mask >> run & 1]


# beats and records

def encode_record(record):
    """Clean 512-bit beat of a record, as the engine sends it on wr_data."""
    beat = record.key_number << KEY_LSB
    beat |= len(record.key) << LEN_LSB
    beat |= (record.seq & SEQ_MASK) << SEQ_LSB
    beat |= (record.kind & TYPE_MASK) << TYPE_LSB
    beat |= (record.vref & VREF_MASK) << VREF_LSB
    return beat


def tag(record):
    return record.key_number >> TAG_LSB


def lcode(record):
    return min(len(record.key), LCODE_LONG)


def ties(first, second):
    """True when the merge array cannot order two heads and calls the tie resolver."""
    return tag(first) == tag(second) and lcode(first) == LCODE_LONG and lcode(second) == LCODE_LONG


def order_key(record):
    return (record.key_number, len(record.key), -record.seq, record.run)


def tied_pairs(runs):
    """Pairs of heads of one job that meet in the merge array and tie.

    A tied pair can win only after the resolver has settled it, and stays
    settled until one of the two leaves, so every pair of heads that are
    present together and tie costs one resolution. Stalls change when a head
    arrives but not which heads meet, so the count does not depend on timing.
    """
    position = {run: 0 for run in runs}

    def head(run):
        records = runs[run]
        return records[position[run]] if position[run] < len(records) else None

    count = 0
    active = [run for run in runs if head(run) is not None]
    for index, first in enumerate(active):
        for second in active[index + 1:]:
            count += ties(head(first), head(second))

    for winner in Engine().merge(runs):
        position[winner.run] += 1
        new_head = head(winner.run)
        if new_head is None:
            continue
        for other in runs:
            if other != winner.run and head(other) is not None:
                count += ties(new_head, head(other))
    return count


class Engine:
    """The engine's function, one method per rule so that a check can replace one."""

    def decode_beat(self, beat, run):
        raw_length = beat >> LEN_LSB & LEN_MASK
        length = min(raw_length, KEY_BYTES)
        key = ((beat >> KEY_LSB) & KEY_MASK).to_bytes(KEY_BYTES, "big")[:length]
        return Record(
            key=key,
            seq=beat >> SEQ_LSB & SEQ_MASK,
            kind=beat >> TYPE_LSB & TYPE_MASK,
            vref=beat >> VREF_LSB & VREF_MASK,
            run=run,
        )

    def order_key(self, record):
        return order_key(record)

    def merge(self, runs):
        """Merge order of sorted runs: one winner per step, the lowest head."""
        position = {run: 0 for run in runs}
        merged = []
        while True:
            heads = [runs[run][position[run]] for run in runs if position[run] < len(runs[run])]
            if not heads:
                return merged
            winner = min(heads, key=self.order_key)
            position[winner.run] += 1
            merged.append(winner)

    def visibility(self, seq, config):
        mask = 0
        for index, (snap_seq, valid) in enumerate(config.snapshot_list()):
            if valid and seq <= snap_seq:
                mask |= 1 << index
        return mask

    def keeps(self, same_key, mask, previous_mask):
        return not same_key or mask != previous_mask

    def drops_deletion(self, record, mask, config):
        return config.level and record.is_deletion and mask == config.valid_mask

    def start_filter(self):
        return {"valid": False, "key": b"", "mask": 0}

    def end_of_merge(self, state):
        state["valid"] = False

    def filter(self, records, config, state):
        kept = []
        for record in records:
            mask = self.visibility(record.seq, config)
            same_key = state["valid"] and record.key == state["key"]
            keep = self.keeps(same_key, mask, state["mask"])
            if keep and self.drops_deletion(record, mask, config):
                keep = False
            state.update(valid=True, key=record.key, mask=mask)
            if keep:
                kept.append(record)
        return kept

    def run_job(self, config, beats, state):
        """Records kept in one job, in output order. beats maps run to its beats."""
        runs = {}
        for run in config.runs():
            runs[run] = [self.decode_beat(beat, run) for beat in beats.get(run, [])]
        kept = self.filter(self.merge(runs), config, state)
        self.end_of_merge(state)
        return kept

    def run(self, jobs):
        """Output beats of a sequence of jobs, each (config, beats).

        Returns a list of (wr_eom, wr_data) pairs.
        """
        state = self.start_filter()
        output = []
        for config, beats in jobs:
            for record in self.run_job(config, beats, state):
                output.append((0, encode_record(record)))
            output.append((1, 0))
        return output


# control ring

def pack_ring(config, load=True, status=0):
    word = status & RING_STATUS_MASK
    word |= int(load) << RING_LOAD_BIT
    word |= int(bool(config.level)) << RING_LEVEL_BIT
    word |= (config.run_mask & 0xFFFF) << RING_MASK_LSB
    for index, (snap_seq, valid) in enumerate(config.snapshot_list()):
        base = RING_SNAP_LSB + RING_SNAP_STRIDE * index
        word |= (snap_seq & SEQ_MASK) << base
        word |= int(bool(valid)) << (base + 56)
    return word


def unpack_ring(word):
    snapshots = []
    for index in range(SNAPSHOTS):
        base = RING_SNAP_LSB + RING_SNAP_STRIDE * index
        snapshots.append((word >> base & SEQ_MASK, bool(word >> (base + 56) & 1)))
    return Config(
        run_mask=word >> RING_MASK_LSB & 0xFFFF,
        level=bool(word >> RING_LEVEL_BIT & 1),
        snapshots=tuple(snapshots),
    )


# case files

def case_line(kind, run=0, payload=0):
    word = (kind & 0xFF) << 520 | (run & 0xF) << 516 | (payload & BEAT_MASK)
    return f"{word:0{CASE_DIGITS}x}"


def read_case(path):
    """Jobs of a case file as a list of dicts with config, beats, order and expected."""
    jobs = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if ended:
                raise ValueError(f"{path}:{number}: word after the end of case")
            if len(text) != CASE_DIGITS:
                raise ValueError(f"{path}:{number}: {len(text)} digits, expected {CASE_DIGITS}")
            word = int(text, 16)
            kind = word >> 520 & 0xFF
            run = word >> 516 & 0xF
            payload = word & BEAT_MASK
            if word >> 512 & 0xF:
                raise ValueError(f"{path}:{number}: bits 515:512 are not zero")
            if kind == CASE_CONFIG:
                jobs.append({"config": unpack_ring(payload), "ring": payload, "beats": {},
                             "ended": set(), "order": [], "expected": []})
                continue
            if kind == CASE_END:
                ended = True
                continue
            if not jobs:
                raise ValueError(f"{path}:{number}: word before the first configuration")
            job = jobs[-1]
            if kind == CASE_BEAT:
                if run in job["ended"]:
                    raise ValueError(f"{path}:{number}: beat for run {run} after its end of run")
                job["beats"].setdefault(run, []).append(payload)
                job["order"].append((run, payload))
            elif kind == CASE_END_OF_RUN:
                if run in job["ended"]:
                    raise ValueError(f"{path}:{number}: second end of run for run {run}")
                job["ended"].add(run)
                job["order"].append((run, None))
            elif kind == CASE_RECORD:
                job["expected"].append((0, payload))
            elif kind == CASE_END_OF_MERGE:
                job["expected"].append((1, 0))
            else:
                raise ValueError(f"{path}:{number}: unknown kind {kind:#04x}")
    if not ended:
        raise ValueError(f"{path}: no end-of-case word")
    return jobs


def describe(record_beat):
    length = record_beat >> LEN_LSB & LEN_MASK
    key = (record_beat & KEY_MASK).to_bytes(KEY_BYTES, "big")[:min(length, KEY_BYTES)]
    seq = record_beat >> SEQ_LSB & SEQ_MASK
    kind = record_beat >> TYPE_LSB & TYPE_MASK
    vref = record_beat >> VREF_LSB & VREF_MASK
    return f"key {key.hex() or '-'} len {length} seq {seq} type {kind:#04x} vref {vref:016x}"


def main(arguments):
    """Print a case file as jobs, configurations and expected records."""
    for path in arguments:
        for number, job in enumerate(read_case(path), 1):
            config = job["config"]
            snaps = " ".join(f"{seq}{'' if valid else '(off)'}" for seq, valid in config.snapshots)
            print(f"job {number}: runs {config.runs()} level {int(config.level)} snapshots {snaps}")
            counts = {run: len(beats) for run, beats in sorted(job["beats"].items())}
            print(f"  input records by run {counts}")
            for eom, beat in job["expected"]:
                print("  end of merge" if eom else f"  {describe(beat)}")


if __name__ == "__main__":
    main(sys.argv[1:])
