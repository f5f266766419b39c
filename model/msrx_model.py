#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# msrx_model.py
# Reference model of the MSRX port and top
# ----------------------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
ETHERTYPE = 0x88E5

BAD_TAG = "bad_tag"
NO_SC = "no_sc"
NO_SA = "no_sa"
LATE = "late"
ISSUE = "issue"

STALE = "stale"
FAILED = "failed"
GOOD = "good"


# ----------------------------------------------------------------------------
# Fields and hash
# ----------------------------------------------------------------------------

def head_byte(head, index):
    return (head >> (248 - 8 * index)) & 0xFF


def head_field(head, high, low):
    return (head >> low) & ((1 << (high - low + 1)) - 1)


def make_head(sci, tci, pn, short_length=0, source=None, ethertype=ETHERTYPE):
    head = 0
    if tci & 0x20:
        head |= sci << 32
    else:
        head |= (sci >> 16) << 160
    if source is not None:
        head = (head & ~(((1 << 48) - 1) << 160)) | (source << 160)
    head |= ethertype << 144
    head |= tci << 136
    head |= short_length << 128
    head |= (pn & 0xFFFFFFFF) << 96
    return head


def fold(value):
    folded = (value >> 60) & 0xF
    for index in range(10):
        folded ^= (value >> (6 * index)) & 0x3F
    return folded


def bank_rows(sci):
    return fold(sci), fold((sci ^ (sci << 7)) & MASK64)


def make_policy(sas, an_valid, suite):
    policy = 0
    for an, sa in enumerate(sas):
        policy |= (sa & 0xFF) << (8 * an)
    return policy | (an_valid & 0xF) << 32 | (suite & 3) << 36


# A LAPN of 2^64, reached by a good verdict for PN 2^64 - 1 with a window of
# 0, accepts no PN. Its window reads as 2^64 - 1.
def window_candidate(pn, window):
    return max(pn + 1 - window, 0)


def window_value(lapn):
    return min(lapn, MASK64)


def recover_xpn(pn, lapn, suite):
    if suite < 2:
        return pn
    upper = window_value(lapn) >> 32
    if pn < (window_value(lapn) & 0xFFFFFFFF):
        upper = (upper + 1) & 0xFFFFFFFF
    return upper << 32 | pn


def counter_place(port, sa):
    row = (port << 5) | (sa >> 3)
    bank = (sa & 7) ^ ((sa >> 3) & 7) ^ (port << 1) ^ (sa >> 6)
    return bank & 7, row


# ----------------------------------------------------------------------------
# Port
# ----------------------------------------------------------------------------

@dataclass
class Descriptor:
    number: int
    sa: int
    pn: int
    flags: int

    @property
    def data(self):
        return self.sa << 72 | self.pn << 8 | self.flags


@dataclass
class Fence:
    sa: int
    limit: int


@dataclass
class Port:
    replay_protect: int = 1
    replay_window: int = 0
    keys: list = field(default_factory=lambda: [[0] * 64 for _ in range(2)])
    policies: list = field(default_factory=lambda: [[0] * 64 for _ in range(2)])
    row_valid: list = field(default_factory=lambda: [[0] * 64 for _ in range(2)])
    stash: list = field(default_factory=lambda: [[0, 0] for _ in range(4)])
    stash_valid: int = 0
    lapn: list = field(default_factory=lambda: [0] * 256)
    counts: dict = field(default_factory=lambda: {BAD_TAG: 0, NO_SC: 0, NO_SA: 0, STALE: 0})
    fences: list = field(default_factory=list)
    issued: int = 0
    handled: int = 0
    updates: list = field(default_factory=list)

    def reset(self):
        keys, policies, lapn = self.keys, self.policies, self.lapn
        self.__init__()
        self.keys, self.policies, self.lapn = keys, policies, lapn

    # Table access

    def install(self, sci, policy, place):
        if place < 4:
            self.stash[place] = [sci, policy]
            self.stash_valid |= 1 << place
            return
        bank = place - 4
        row = bank_rows(sci)[bank]
        self.keys[bank][row] = sci
        self.policies[bank][row] = policy
        self.row_valid[bank][row] = 1

    def find(self, sci):
        for index in range(4):
            if self.stash_valid >> index & 1 and self.stash[index][0] == sci:
                return self.stash[index][1]
        for bank, row in enumerate(bank_rows(sci)):
            if self.row_valid[bank][row] and self.keys[bank][row] == sci:
                return self.policies[bank][row]
        return None

    def write_window(self, sa, value):
        active = [fence for fence in self.fences if fence.limit > self.handled]
        if len(active) >= 4:
            return False
        self.fences = active + [Fence(sa, self.issued)]
        self.lapn[sa] = value & MASK64
        return True

    def fences_active(self):
        return sum(1 for fence in self.fences if fence.limit > self.handled)

    # Lookup

    def parse(self, head):
        ethertype = head_field(head, 159, 144)
        tci = head_field(head, 143, 136)
        short_length = head_field(head, 135, 128)
        pn = head_field(head, 127, 96)
        malformed = (ethertype != ETHERTYPE or tci & 0x80 or (tci & 0x60) == 0x60
                     or (tci & 0x30) == 0x30 or short_length & 0xC0)
        if malformed:
            return None
        if tci & 0x20:
            sci = head_field(head, 95, 32)
        else:
            sci = head_field(head, 207, 160) << 16 | 0x0001
        return sci, tci, pn

    def head(self, head):
        parsed = self.parse(head)
        if parsed is None:
            self.counts[BAD_TAG] += 1
            return BAD_TAG, None
        sci, tci, pn = parsed
        policy = self.find(sci)
        if policy is None:
            self.counts[NO_SC] += 1
            return NO_SC, None
        an = tci & 3
        if not policy >> (32 + an) & 1:
            self.counts[NO_SA] += 1
            return NO_SA, None
        sa = policy >> (8 * an) & 0xFF
        suite = policy >> 36 & 3
        if pn == 0 and suite < 2:
            self.counts[BAD_TAG] += 1
            return BAD_TAG, None
        xpn = recover_xpn(pn, self.lapn[sa], suite)
        if self.replay_protect and xpn < self.lapn[sa]:
            self.updates.append((sa, 0))
            return LATE, None
        flags = suite << 4 | (tci >> 3 & 1) << 3 | (tci >> 2 & 1) << 2 | an
        descriptor = Descriptor(self.issued, sa, xpn, flags)
        self.issued += 1
        return ISSUE, descriptor

    # Verdict side

    def verdict(self, number, ok, sa, pn):
        stale = any(fence.sa == sa and number < fence.limit for fence in self.fences
                    if fence.limit > self.handled)
        self.handled += 1
        if stale:
            self.counts[STALE] = (self.counts[STALE] + 1) & 0xFFFFFFFF
            return STALE, 0
        if not ok:
            self.updates.append((sa, 0))
            return FAILED, 0
        if self.replay_protect and pn < self.lapn[sa]:
            self.updates.append((sa, 0))
            return LATE, 0
        self.updates.append((sa, 1))
        self.lapn[sa] = max(self.lapn[sa], window_candidate(pn, self.replay_window))
        return GOOD, 1


# ----------------------------------------------------------------------------
# Top counters
# ----------------------------------------------------------------------------

@dataclass
class Counters:
    banks: list = field(default_factory=lambda: [[[0, 0] for _ in range(128)] for _ in range(8)])

    def update(self, port, sa, ok):
        bank, row = counter_place(port, sa)
        word = self.banks[bank][row]
        index = 0 if ok else 1
        word[index] = (word[index] + 1) & 0xFFFFFFFF

    def read(self, port, sa):
        bank, row = counter_place(port, sa)
        return tuple(self.banks[bank][row])


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def run_frames(port, frames, oks=None):
    descriptors = []
    for head in frames:
        kind, descriptor = port.head(head)
        if descriptor:
            descriptors.append(descriptor)
    results = []
    for index, descriptor in enumerate(descriptors):
        ok = 1 if oks is None else oks[index]
        results.append(port.verdict(descriptor.number, ok, descriptor.sa, descriptor.pn))
    return descriptors, results


def pn_zero_test():
    scis = [0x0021_4365_8700_0001, 0x0A0B_0C0D_0E0F_2001, 0x0A0B_0C0D_0E0F_3001]
    places = {0: "stash", 4: "bank 0", 5: "bank 1"}
    other = 0x0A0B_0C0D_0E0F_1234

    # PN field 0 under suites 0 and 1: dropped at stage 5 wherever the SC hit
    for protect in (1, 0):
        port = Port(replay_protect=protect)
        for index, place in enumerate(places):
            port.install(scis[index], make_policy([60 + index, 0, 0, 0], 1, index & 1), place)
            port.lapn[60 + index] = 5
        for index, place in enumerate(places):
            kind, descriptor = port.head(make_head(scis[index], 0x20, 0))
            check(kind == BAD_TAG and descriptor is None,
                  "PN 0, suite %d, %s, protect %d: %s" % (index & 1, places[place], protect, kind))
        check(port.counts[BAD_TAG] == 3 and not port.updates and port.issued == 0,
              "PN 0, 32-bit suites, protect %d: counts %s" % (protect, port.counts))

    # No SC and no SA count as misses whatever the PN field
    port = Port()
    port.install(scis[0], make_policy([60, 0, 0, 0], 1, 0), 0)
    check(port.head(make_head(other, 0x20, 0))[0] == NO_SC, "PN 0, no SC")
    check(port.head(make_head(scis[0], 0x21, 0))[0] == NO_SA, "PN 0, no SA")
    check(port.counts == {BAD_TAG: 0, NO_SC: 1, NO_SA: 1, STALE: 0}, "PN 0 misses: %s" % port.counts)

    # PN field 0 under suites 2 and 3: XPN recovered from the LAPN
    cases = [
        (0x7_0000_0010, 1, ISSUE, 0x8_0000_0000),
        (0x7_0000_0010, 0, ISSUE, 0x8_0000_0000),
        (0x7_0000_0000, 1, ISSUE, 0x7_0000_0000),
        (0xFFFF_FFFF_0000_0005, 1, LATE, None),
        (0xFFFF_FFFF_0000_0005, 0, ISSUE, 0),
    ]
    for suite in (2, 3):
        for index, place in enumerate(places):
            for lapn, protect, expected, xpn in cases:
                port = Port(replay_protect=protect)
                port.install(scis[index], make_policy([0, 70, 0, 0], 2, suite), place)
                port.lapn[70] = lapn
                kind, descriptor = port.head(make_head(scis[index], 0x29, 0))
                name = "PN 0, suite %d, %s, LAPN %x, protect %d" % (suite, places[place], lapn, protect)
                if expected == LATE:
                    check(kind == LATE and port.updates == [(70, 0)], "%s: %s" % (name, kind))
                else:
                    check(kind == ISSUE and descriptor.pn == xpn and descriptor.flags == suite << 4 | 0x9,
                          "%s: %s" % (name, descriptor))
                check(port.counts[BAD_TAG] == 0, "%s: bad tag counted" % name)

    # The verdict of an XPN head with PN field 0 advances the window
    port = Port(replay_window=0)
    port.install(scis[0], make_policy([71, 0, 0, 0], 1, 2), 4)
    port.install(scis[1], make_policy([72, 0, 0, 0], 1, 0), 0)
    port.lapn[71] = 0x7_0000_0010
    frames = [make_head(scis[0], 0x20, 0), make_head(scis[1], 0x20, 0), make_head(scis[0], 0x20, 1)]
    descriptors, results = run_frames(port, frames)
    check([(d.number, d.pn) for d in descriptors] == [(0, 0x8_0000_0000), (1, 0x8_0000_0001)],
          "PN 0 verdict: %s" % descriptors)
    check(results == [(GOOD, 1), (GOOD, 1)] and port.lapn[71] == 0x8_0000_0002, "PN 0 verdict: %s" % results)
    check(port.updates == [(71, 1), (71, 1)] and port.counts[BAD_TAG] == 1, "PN 0 verdict: updates")

    # A head malformed at parse and one dropped at stage 5 both count. The
    # model has no cycle timing, so the two cannot be put in one cycle here.
    port = Port()
    port.install(scis[1], make_policy([72, 0, 0, 0], 1, 1), 0)
    port.head(make_head(scis[1], 0x20, 0))
    port.head(make_head(scis[1], 0x20, 9, ethertype=0x0800))
    check(port.counts[BAD_TAG] == 2, "bad tags: %d" % port.counts[BAD_TAG])


def self_test():
    sci = 0x0011_2233_4455_0001
    other = 0x0A0B_0C0D_0E0F_1234

    # Hash and counter placement
    check(fold(0) == 0 and fold(0x3F) == 0x3F and fold(1 << 60) == 1, "fold")
    check(bank_rows(1) == (1, fold(1 ^ (1 << 7))), "bank rows")
    places = {counter_place(port, sa) for port in range(4) for sa in range(256)}
    check(len(places) == 1024, "counter places not unique")

    # R1: pn + 1 below the window on a fresh SA
    port = Port(replay_window=64)
    port.install(sci, make_policy([30, 0, 0, 0], 1, 0), 0)
    port.write_window(30, 0)
    _, results = run_frames(port, [make_head(sci, 0x20, 1)])
    check(results == [(GOOD, 1)] and port.lapn[30] == 0, "R1: LAPN %x" % port.lapn[30])

    # Quick replay: both issued, the second verdict is late
    port = Port(replay_window=0)
    port.install(sci, make_policy([31, 0, 0, 0], 1, 1), 4)
    port.write_window(31, 100)
    descriptors, results = run_frames(port, [make_head(sci, 0x20, 100)] * 2)
    check(len(descriptors) == 2, "quick replay: descriptors")
    check(results == [(GOOD, 1), (LATE, 0)], "quick replay: %s" % results)
    check(port.updates == [(31, 1), (31, 0)] and port.lapn[31] == 101, "quick replay: updates")

    # The window's end: after PN 2^64 - 1 with a window of 0, no PN is good
    for start in (0xFFFF_FFFF_FFFF_FFF0, MASK64):
        port = Port(replay_window=0)
        port.install(sci, make_policy([0, 0, 0, 0], 1, 2), 4)
        port.write_window(0, start)
        outcomes = []
        for _ in range(3):
            kind, descriptor = port.head(make_head(sci, 0x20, 0xFFFF_FFFF))
            if descriptor is not None:
                kind = port.verdict(descriptor.number, 1, descriptor.sa, descriptor.pn)
            outcomes.append(kind)
        check(outcomes == [(GOOD, 1), LATE, LATE], "window end: %s" % outcomes)
        check(window_value(port.lapn[0]) == MASK64, "window end: read")
        port.write_window(0, start)
        kind, descriptor = port.head(make_head(sci, 0x20, 0xFFFF_FFFF))
        check(port.verdict(descriptor.number, 1, descriptor.sa, descriptor.pn) == (GOOD, 1), "window end: re-install")

    # O4: twenty good frames and twenty replays give forty updates
    port = Port(replay_window=0)
    port.install(other, make_policy([7, 0, 0, 0], 1, 0), 5)
    port.write_window(7, 1)
    frames = [make_head(other, 0x20, pn) for pn in range(1, 21)] * 2
    descriptors, results = run_frames(port, frames)
    check(len(port.updates) == 40, "O4: %d updates" % len(port.updates))
    check(port.updates.count((7, 1)) == 20 and port.updates.count((7, 0)) == 20, "O4: kinds")

    # R2: verdicts of the old owner are stale after a re-install
    port = Port(replay_window=0)
    port.install(sci, make_policy([5, 0, 0, 0], 1, 2), 1)
    port.write_window(5, 0x5_0000_0100)
    old = [port.head(make_head(sci, 0x20, 0x100 + index))[1] for index in range(4)]
    check(all(descriptor.pn == 0x5_0000_0100 + index for index, descriptor in enumerate(old)), "R2: XPN")
    check(port.write_window(5, 0), "R2: window write refused")
    new = [port.head(make_head(sci, 0x20, pn))[1] for pn in (1, 2, 3)]
    results = [port.verdict(d.number, 1, d.sa, d.pn) for d in old + new]
    check(results == [(STALE, 0)] * 4 + [(GOOD, 1)] * 3, "R2: %s" % results)
    check(port.lapn[5] == 4 and port.counts[STALE] == 4, "R2: LAPN %x" % port.lapn[5])

    # Fifth window write with four fences active
    port = Port()
    for sa in range(5):
        port.install(sci + (sa << 16), make_policy([sa + 10, 0, 0, 0], 1, 0), sa if sa < 4 else 4)
    pending = [port.head(make_head(sci + (sa << 16), 0x20, 9))[1] for sa in range(4)]
    check(all(port.write_window(sa + 10, 1) for sa in range(4)), "fences: first four")
    check(not port.write_window(14, 5) and port.lapn[14] == 0, "fences: fifth accepted")
    for descriptor in pending:
        port.verdict(descriptor.number, 1, descriptor.sa, descriptor.pn)
    check(port.fences_active() == 0 and port.write_window(14, 5), "fences: retry")

    # XPN across 2^32 and the 2^64 - 1 ceiling
    port = Port(replay_window=4)
    port.install(sci, make_policy([40, 41, 0, 0], 3, 2), 2)
    port.write_window(40, 0x1_FFFF_FFF0)
    frames = [make_head(sci, 0x20, pn) for pn in (0xFFFF_FFFE, 0xFFFF_FFFF, 1, 2)]
    descriptors, _ = run_frames(port, frames)
    check([d.pn for d in descriptors] == [0x1_FFFF_FFFE, 0x1_FFFF_FFFF, 0x2_0000_0001, 0x2_0000_0002],
          "XPN: %s" % [hex(d.pn) for d in descriptors])
    check(port.lapn[40] == 0x1_FFFF_FFFF, "XPN: LAPN %x" % port.lapn[40])
    port.replay_window = 0
    port.write_window(41, MASK64 - 15)
    descriptors, results = run_frames(port, [make_head(sci, 0x21, 0xFFFF_FFFF)])
    check(descriptors[0].pn == MASK64 and window_value(port.lapn[41]) == MASK64, "ceiling")

    # Malformed heads and misses
    port = Port()
    port.install(sci, make_policy([1, 2, 3, 4], 0b0101, 0), 0)
    cases = [
        (make_head(sci, 0x20, 5, ethertype=0x88E4), BAD_TAG),
        (make_head(sci, 0xA0, 5), BAD_TAG),
        (make_head(sci, 0x60, 5), BAD_TAG),
        (make_head(sci, 0x30, 5), BAD_TAG),
        (make_head(sci, 0x20, 5, short_length=0x80), BAD_TAG),
        (make_head(sci, 0x20, 5, short_length=0x40), BAD_TAG),
        (make_head(sci, 0x20, 0), BAD_TAG),
        (make_head(sci, 0x40, 5), ISSUE),
        (make_head(sci, 0x10, 6), ISSUE),
        (make_head(sci, 0x20, 7, short_length=0x3F), ISSUE),
        (make_head(other, 0x20, 5), NO_SC),
        (make_head(sci, 0x21, 8), NO_SA),
    ]
    for index, (head, expected) in enumerate(cases):
        kind, _ = port.head(head)
        check(kind == expected, "malformed case %d: %s, expected %s" % (index, kind, expected))
    check(port.counts[BAD_TAG] == 7 and port.counts[NO_SC] == 1 and port.counts[NO_SA] == 1, "counts")

    # Precedence: stash over bank 0 over bank 1, and reset empties the table
    port = Port()
    port.install(sci, make_policy([50, 0, 0, 0], 1, 0), 5)
    port.install(sci, make_policy([51, 0, 0, 0], 1, 0), 4)
    check(port.head(make_head(sci, 0x20, 5))[1].sa == 51, "bank 0 over bank 1")
    port.install(sci, make_policy([52, 0, 0, 0], 1, 0), 3)
    check(port.head(make_head(sci, 0x20, 6))[1].sa == 52, "stash over bank 0")
    port.lapn[52] = 77
    port.reset()
    check(port.head(make_head(sci, 0x20, 7))[0] == NO_SC and port.lapn[52] == 77, "reset")

    # Counter bank mapping
    counters = Counters()
    counters.update(2, 7, 1)
    counters.update(2, 7, 0)
    counters.update(2, 7, 1)
    check(counters.read(2, 7) == (2, 1) and counters.read(1, 7) == (0, 0), "counters")

    pn_zero_test()
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="MSRX reference model")
    parser.add_argument("--self-test", action="store_true", help="run the unit checks")
    parser.add_argument("--hash", type=lambda text: int(text, 0), help="bank rows of an SCI")
    parser.add_argument("--counter", nargs=2, type=int, metavar=("PORT", "SA"),
                        help="counter bank and row of a port's SA")
    arguments = parser.parse_args()
    if arguments.self_test:
        try:
            self_test()
        except AssertionError as error:
            print("self-test FAIL: %s" % error)
            return 1
        print("self-test PASS")
    if arguments.hash is not None:
        print("bank 0 row %d, bank 1 row %d" % bank_rows(arguments.hash))
    if arguments.counter:
        print("bank %d, row %d" % counter_place(*arguments.counter))
    return 0


if __name__ == "__main__":
    sys.exit(main())
