"""Three copies on one card, seen from the chip on the bench (the other two are its peers)."""

import math

from model import frames
from model.katun import (
    ALARM_NO_PEER, ALARM_OVERRUN, Ambiguous, Copy, NCLASS, entries_of, parity_good,
)

CLK_NS = 7.2727
REQ_NS = 10.0
PEER_NS = 2 * CLK_NS
REQ_PHASE_NS = 3.0
MARGIN_NS = 6 * CLK_NS

# Slot offsets from the request clock edge that takes the mark, in core cycles
POP = (2, 5)
GNT_START = (POP[0] + 15, POP[1] + 17)
VOTE = (POP[0] + 53, POP[1] + 53)
CFG_START = (VOTE[0] + 1, VOTE[1] + 2)
FRAME_CYCLES = 30
REQUEST_POP = (2, 12)
FILL = (256, 272)
QUERY_AFTER_POP = 17
# A marked release's query also waits for its undos, which a burst of
# requests in their banks can hold for a few cycles past the vote.
MARKED_QUERY_WAIT = 8
MIN_SPACING = 23

ON, OFF, MIXED = "on", "off", "mixed"

# Peer actions, as coded in the slot table
NONE, OK, LATE, BAD_CRC = 0, 1, 2, 3


def capture_ns(index):
    """Time of the request clock edge that takes stimulus entry index."""
    return REQ_PHASE_NS + (index + 1) * REQ_NS


def cycles(count):
    return count * CLK_NS


class Window:
    """A reset of one domain with its assertion and release known to a range."""

    def __init__(self, assert_lo, assert_hi, release_lo, release_hi):
        self.assert_lo = assert_lo
        self.assert_hi = assert_hi
        self.release_lo = release_lo
        self.release_hi = release_hi

    def state(self, time):
        if self.assert_hi <= time <= self.release_lo:
            return OFF
        if time < self.assert_lo or time > self.release_hi:
            return ON
        return MIXED


def domain_state(windows, start, end):
    """ON, OFF or MIXED over [start, end] for a list of reset windows."""

    def at(time):
        states = {window.state(time) for window in windows}
        if OFF in states:
            return OFF
        return MIXED if MIXED in states else ON

    first, last = at(start), at(end)
    if first != last or first == MIXED:
        return MIXED
    for window in windows:
        for edge in (window.assert_lo, window.assert_hi, window.release_lo, window.release_hi):
            if start < edge < end and at(edge) != first:
                return MIXED
    return first


class Scenario:
    """Request stream, timed events and peer behaviour of one bench run."""

    def __init__(self, name):
        self.name = name
        self.stim = []
        self.events = []
        self.ctrl = []
        self.actions = {}
        self.ready = {}
        self.forced = {}
        self.out = set()
        self.early = set()
        self.spi_free_ns = 0.0
        self.end_ns = 0.0

    @property
    def now_ns(self):
        return capture_ns(len(self.stim))

    def cycle(self, valid=0, data=0, mark=0):
        self.stim.append((valid, data, mark))

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def idle_until(self, time_ns):
        while self.now_ns < time_ns:
            self.cycle()

    def event(self, time_ns, kind, **args):
        self.events.append((time_ns, kind, args))


class Card:
    def __init__(self, scenario, nclass=NCLASS):
        self.scenario = scenario
        self.nclass = nclass
        self.dut = Copy("dut", nclass)
        self.peers = {"A": Copy("peer A", nclass), "B": Copy("peer B", nclass)}
        self.copies = {"dut": self.dut, **self.peers}
        self.core_windows = []
        self.req_windows = []
        self.rx_windows = {"A": [], "B": []}
        self.slot_of_mark = []
        self.slots = []
        self.marks = []
        self.reads = []
        self.last_mark = {"dut": None, "dut_legal": None, "card": None, "card_legal": None}
        self.start_mark = {}
        self.epoch = 0
        self.status_peer = {"A": 0, "B": 0}
        self.pending_resets = []

    # domain states of the chip on the bench

    def core(self, start, end):
        windows = [Window(w.assert_lo, w.assert_hi, w.release_lo + cycles(FILL[0]),
                          w.release_hi + cycles(FILL[1])) for w in self.core_windows]
        return domain_state(windows, start, end)

    def at_fill_end(self, start, end):
        for window in self.core_windows:
            low = window.release_lo + cycles(FILL[0])
            high = window.release_hi + cycles(FILL[1])
            if start <= high and low <= end:
                return True
        return False

    def receiver(self, start, end):
        return domain_state(self.req_windows, start, end)

    def peer_receiver(self, peer, start, end):
        return domain_state(self.rx_windows[peer], start, end)

    # events

    def apply_events(self, until_ns):
        while self.pending_resets and self.pending_resets[0][0] <= until_ns:
            _, kind, args = self.pending_resets.pop(0)
            if kind == "core_reset":
                self.dut.core_reset()
                self.epoch += 1
                self.start_mark.pop("dut", None)
            elif kind == "registers_reset":
                self.dut.registers_reset()
                self.status_peer = {"A": 0, "B": 0}
            elif kind == "receiver_reset":
                self.last_mark["dut"] = None
                self.last_mark["dut_legal"] = None
            elif kind == "qwrite":
                for name in args["copies"]:
                    self.copies[name].count[args["source"]][args["output"]][args["cls"]] = args["value"]
            elif kind == "read":
                record = args["record"]
                expect = record.get("expect")
                record["result"] = expect(self) if expect else self.register(record["address"])
            elif kind == "clear":
                self.dut.counters[args["name"]].clear()
            elif kind == "alarm_clear":
                self.dut.alarm &= ~args["bits"]
                self.dut.alarm_open &= ~args["bits"]
            elif kind == "call":
                args["function"](self)

    def add_window(self, kind, window):
        if kind == "core":
            self.core_windows.append(window)
            self.pending_resets.append((window.assert_lo, "core_reset", {}))
        elif kind == "receiver":
            self.req_windows.append(window)
            self.pending_resets.append((window.assert_lo, "receiver_reset", {}))
        else:
            self.rx_windows[kind].append(window)

    def prepare(self):
        for time_ns, kind, args in self.scenario.events:
            if kind == "window":
                self.add_window(args["domain"], args["window"])
                if args.get("registers"):
                    self.pending_resets.append((args["window"].assert_lo, "registers_reset", {}))
            else:
                self.pending_resets.append((time_ns, kind, args))
        self.pending_resets.sort(key=lambda item: item[0])

    # requests

    def request(self, index, data):
        time = capture_ns(index)
        source, output, cls = (data >> 8) & 0xF, (data >> 4) & 0xF, (data >> 1) & 0x7
        good = parity_good(data) and cls < self.nclass
        for peer in self.peers.values():
            if good and peer.counting:
                peer.add_request(source, output, cls)
        state = self.receiver(time, time)
        if state == OFF:
            return
        maybe = state == MIXED
        if not parity_good(data):
            self.dut.bump("PARITY_ERRORS", 0 if maybe else 1, 1 if maybe else 0)
            return
        if cls >= self.nclass:
            self.dut.bump("CLASS_ERRORS", 0 if maybe else 1, 1 if maybe else 0)
            return
        pop_start = time + cycles(REQUEST_POP[0])
        pop_end = time + cycles(REQUEST_POP[1])
        core = self.core(pop_start, pop_end)
        lost = self.receiver(time, pop_end) != ON
        if core == ON and self.dut.counting and not lost:
            if maybe:
                raise Ambiguous(f"counted request at the receiver release, entry {index}")
            self.dut.add_request(source, output, cls)
            return
        if core == ON and self.dut.counting and lost:
            self.dut.bump("DROPPED", 0, 1)
            return
        if core == MIXED and self.dut.counting:
            self.dut.bump("DROPPED", 0, 1)
            return
        if lost:
            self.dut.bump("DROPPED", 0, 1)
            return
        self.dut.bump("DROPPED", 0 if maybe else 1, 1 if maybe else 0)

    # marks

    def overrun(self, index, last, last_legal):
        if last is None:
            return False
        by_any = index - last <= MIN_SPACING - 1
        by_legal = index - last_legal <= MIN_SPACING - 1
        if by_any != by_legal:
            raise Ambiguous(f"mark {index} is legal by one reading of the spacing rule only")
        return by_any

    def mark(self, index, early):
        time = capture_ns(index)
        card_overrun = self.overrun(index, self.last_mark["card"], self.last_mark["card_legal"])
        self.last_mark["card"] = index
        if not card_overrun:
            self.last_mark["card_legal"] = index
        dut_taken = self.receiver(time, time)
        pop_state = self.core(time + cycles(POP[0]), time + cycles(POP[1]))
        dut_overrun = None
        if dut_taken == MIXED:
            if pop_state == ON:
                raise Ambiguous(f"mark {index} at the receiver release")
        elif dut_taken == ON:
            dut_overrun = self.overrun(index, self.last_mark["dut"], self.last_mark["dut_legal"])
            self.last_mark["dut"] = index
            if not dut_overrun:
                self.last_mark["dut_legal"] = index
            if dut_overrun:
                self.dut.bump("OVERRUNS")
                self.dut.alarm |= ALARM_OVERRUN
        if dut_overrun is not None and dut_overrun != card_overrun and pop_state != OFF:
            raise Ambiguous(f"mark {index}: the chip and its peers disagree on an overrun")
        record = {"index": index, "time": time, "legal": not card_overrun}
        self.marks.append(record)
        if card_overrun:
            record["slot"] = None
            return
        record["slot"] = len(self.slots)
        self.run_slot(record, early)

    def dut_status(self, time):
        """How far the chip runs the slot of a mark: none, killed by a reset, or run."""
        pop_state = self.core(time + cycles(POP[0]), time + cycles(POP[1]))
        if pop_state == OFF:
            return "none", False, False, False
        if pop_state == MIXED and self.at_fill_end(time + cycles(POP[0]), time + cycles(POP[1])):
            raise Ambiguous(f"mark at {time:.1f} ns pops at the end of the zero fill")
        vote_lo = time + cycles(VOTE[0]) - MARGIN_NS
        vote_hi = time + cycles(VOTE[1]) + MARGIN_NS
        gnt_end = time + cycles(GNT_START[1] + FRAME_CYCLES) + MARGIN_NS
        cfg_end = time + cycles(CFG_START[1] + FRAME_CYCLES) + MARGIN_NS
        gnt_sent = self.core(time, gnt_end) == ON
        if self.core(time, vote_hi) == ON:
            return "run", True, gnt_sent, self.core(time, cfg_end) == ON
        if self.core(vote_lo, vote_lo) == OFF:
            return "killed", False, gnt_sent, False
        return "killed", None, gnt_sent, False

    def peer_valid(self, slot_index, peer, time):
        action = self.scenario.actions.get((slot_index, peer), OK)
        if action != OK or (slot_index, peer) in self.scenario.out:
            return False, action
        start = time + cycles(GNT_START[0])
        end = time + cycles(VOTE[1])
        state = self.peer_receiver(peer, start - MARGIN_NS, end)
        if state == OFF:
            return False, action

        # A receiver in reset at the vote takes no frame, and one handed over
        # before the reset asserted takes no part either.
        if self.peer_receiver(peer, time + cycles(VOTE[0]), end) == OFF:
            return False, action
        if state == MIXED:
            return None, action
        return True, action

    def run_slot(self, record, early):
        slot_index = record["slot"]
        time = record["time"]
        status, voted, gnt_sent, cfg_sent = self.dut_status(time)
        slot = {"mark": record, "status": status, "epoch": self.epoch}
        self.slots.append(slot)

        # local schedules
        schedules = {}
        for name, copy in self.copies.items():
            if name == "dut" and status == "none":
                continue
            forced = self.scenario.forced.get((slot_index, name))
            counts_next = copy.counting or self.start_mark.get(name) == slot_index
            schedules[name] = copy.run_slot(forced, early if counts_next else ())
        for name, copy in self.copies.items():
            if copy.counting is False and self.start_mark.get(name) == slot_index:
                copy.counting = True

        # frames as sent, flag 0 the ready flag before counting and the gone flag after
        frames_sent = {}
        for name in self.peers:
            peer = self.peers[name]
            flag0 = next(iter(peer.gone_flags())) if peer.counting else self.scenario.ready.get((slot_index, name), 1)
            counting = 1 if peer.counting else 0
            frames_sent[name] = (entries_of(schedules[name]), flag0, counting)
        slot["peer_words"] = {name: frames.body(*frames_sent[name]) for name in self.peers}
        slot["peer_actions"] = {}
        for name in self.peers:
            action = self.scenario.actions.get((slot_index, name), OK)
            if (slot_index, name) in self.scenario.out:
                action = NONE
            if action == LATE and self.scenario.actions.get((slot_index + 1, name), OK) != NONE:
                raise ValueError(f"slot {slot_index}: a late frame of peer {name} must be followed by none")
            slot["peer_actions"][name] = action
        slot["peer_early"] = {name: (record["index"], name) in self.scenario.early for name in self.peers}
        if status != "none":
            slot["local"] = entries_of(schedules["dut"])
            slot["gnt_checked"] = gnt_sent
        else:
            slot["gnt_checked"] = False

        # votes of the peers, with the chip's frame seen or not
        dut_seen = status == "run" or (status == "killed" and gnt_sent)
        dut_maybe = status == "killed" and not gnt_sent
        dut_frame = slot.get("local")
        dut_gone = self.dut.gone_flags()
        slot["gone"] = next(iter(dut_gone)) if len(dut_gone) == 1 else None
        for name, copy in self.peers.items():
            other = "B" if name == "A" else "A"
            options = []
            seen_cases = [True, False] if dut_maybe else [dut_seen]
            view_other = None if (slot_index, other) in self.scenario.out else frames_sent[other][0]
            for seen in seen_cases:
                view_dut = dut_frame if seen else None
                for dut_flag in sorted(dut_gone):
                    flags = (frames_sent[name][1], dut_flag, frames_sent[other][1])
                    for state in sorted(copy.states):
                        options.append((copy.vote(view_dut, view_other, flags, state), seen))
            first = options[0][0]
            for result, _ in options[1:]:
                if result["effective"] != first["effective"]:
                    raise Ambiguous(f"slot {slot_index}: peer {name} depends on a cut frame")
            copy.take_vote([result for result, _ in options])

            # The chip's frame is ready whenever it is valid, since flag 0 is
            # the ready flag before counting and flag 1 is set after.
            if name not in self.start_mark and not copy.started:
                other_ready = view_other is None or bool(frames_sent[other][1] or frames_sent[other][2])
                ready = bool(frames_sent[name][1]) and other_ready
                decisions = {ready and result["may_start"] for result, _ in options}
                if len(decisions) > 1:
                    raise Ambiguous(f"slot {slot_index}: start of peer {name} depends on a cut frame")
                if decisions.pop():
                    copy.started = True
                    self.start_mark[name] = slot_index + 2

        # vote of the chip
        if status == "none":
            return
        validity = {}
        for name in self.peers:
            valid, action = self.peer_valid(slot_index, name, time)
            validity[name] = valid
        cases = []
        for a in ([True, False] if validity["A"] is None else [validity["A"]]):
            for b in ([True, False] if validity["B"] is None else [validity["B"]]):
                view_a = frames_sent["A"][0] if a else None
                view_b = frames_sent["B"][0] if b else None
                for dut_flag in sorted(dut_gone):
                    flags = (dut_flag, frames_sent["A"][1], frames_sent["B"][1])
                    for state in sorted(self.dut.states):
                        cases.append((self.dut.vote(view_a, view_b, flags, state), a, b))
        first = cases[0][0]
        for result, _, _ in cases[1:]:
            if result["effective"] != first["effective"] and voted is True:
                raise Ambiguous(f"slot {slot_index} at {time:.0f} ns: the chip's repair depends on a peer at its reset")
        slot["voted_cases"] = [result["voted"] for result, _, _ in cases]
        slot["no_peer_cases"] = [result["no_peer"] for result, _, _ in cases]
        slot["voted"] = first["voted"]
        validity_known = validity["A"] is not None and validity["B"] is not None
        one_vector = len({tuple(voted_case) for voted_case in slot["voted_cases"]}) == 1
        slot["cfg_checked"] = status == "run" and cfg_sent and validity_known and one_vector

        if voted is False:
            return
        maybe = 1 if voted is None else 0
        sure = 1 - maybe
        if voted:
            self.dut.take_vote([result for result, _, _ in cases])
        else:
            self.dut.pending = None

        def bump_range(name, values):
            low, high = min(values), max(values)
            self.dut.bump(name, low * sure, (high - low) * sure + high * maybe)

        bump_range("SLOTS", [1])
        bump_range("MISMATCHES", [result["mismatches"] for result, _, _ in cases])
        bump_range("NO_MAJORITY", [result["no_majority"] for result, _, _ in cases])
        bump_range("REPAIRS", [result["repairs"] for result, _, _ in cases])
        bump_range("PEER_A_MISSING", [0 if a else 1 for _, a, _ in cases])
        bump_range("PEER_B_MISSING", [0 if b else 1 for _, _, b in cases])
        for name in self.peers:
            if slot["peer_actions"][name] == BAD_CRC:
                if self.peer_receiver(name, time, time + cycles(VOTE[1])) != ON:
                    raise Ambiguous(f"slot {slot_index}: bad CRC at a peer receiver reset")
                self.dut.bump("PEER_A_CRC" if name == "A" else "PEER_B_CRC")
        no_peer = [result["no_peer"] for result, _, _ in cases]
        if all(no_peer) and voted:
            self.dut.alarm |= ALARM_NO_PEER
        elif any(no_peer):
            self.dut.alarm_open |= ALARM_NO_PEER
        if voted:
            validities = {(a, b) for _, a, b in cases}
            for name, valid in zip(("A", "B"), (cases[0][1], cases[0][2])):
                self.status_peer[name] = 1 if valid else 0
            if len(validities) > 1:
                self.status_peer = {"A": None, "B": None}

        # start-up of the chip
        if not self.dut.started and voted:
            decisions = set()
            for result, a, b in cases:
                readies = [result["may_start"]]
                for name, valid in (("A", a), ("B", b)):
                    if valid:
                        readies.append(bool(frames_sent[name][1] or frames_sent[name][2]))
                decisions.add(all(readies))
            if len(decisions) > 1:
                raise Ambiguous(f"slot {slot_index}: start depends on a peer at its reset")
            if decisions.pop():
                self.dut.started = True
                self.dut.start_slot = slot_index
                self.start_mark["dut"] = slot_index + 2
                slot["start"] = True

    # reads

    def register(self, address):
        """(low, high, mask) expected for a register read at a quiet time."""
        names = {0x10 + k: name for k, name in enumerate(
            ("PARITY_ERRORS", "CLASS_ERRORS", "OVERRUNS", "DROPPED", "SATURATED",
             "MISMATCHES", "NO_MAJORITY", "PEER_A_CRC", "PEER_B_CRC",
             "PEER_A_MISSING", "PEER_B_MISSING", "ECC_SINGLE", "ECC_DOUBLE",
             "SLOTS", "REPAIRS"))}
        if address in names:
            counter = self.dut.counters[names[address]]
            return counter.low, counter.high, 0xFFFF
        if address == 0x04:
            mask = 0xFFFF & ~self.dut.alarm_open
            return self.dut.alarm & mask, self.dut.alarm & mask, mask
        if address == 0x03:
            value = 1 | (int(self.dut.started) << 1) | ((1 if self.dut.alarm else 0) << 7)
            mask = 0x83 | 0x02
            for bit, name in ((2, "A"), (3, "B")):
                if self.status_peer[name] is not None:
                    value |= self.status_peer[name] << bit
                    mask |= 1 << bit
            return value, value, mask
        raise KeyError(address)

    # the run

    def run(self):
        self.prepare()
        stim = self.scenario.stim
        for index, (valid, data, mark) in enumerate(stim):
            time = capture_ns(index)
            self.apply_events(time)
            if valid:
                self.request(index, data)
            if mark:
                self.mark(index, self.early_requests(index))
        self.apply_events(float("inf"))
        self.finish()
        return self

    def early_requests(self, index):
        """Next-slot requests that a repair's status query can see."""
        time = capture_ns(index)
        previous = [m for m in self.marks if m["legal"]]
        query = time + cycles(POP[1] + QUERY_AFTER_POP)
        if previous:
            query = max(query, previous[-1]["time"] + cycles(VOTE[1]))
        query += MARGIN_NS
        marked_query = query + cycles(MARKED_QUERY_WAIT)
        found = []
        stim = self.scenario.stim
        position = index + 1
        while position < len(stim) and capture_ns(position) <= marked_query:
            valid, data, mark = stim[position]
            cls = (data >> 1) & 0x7
            if valid and parity_good(data) and cls < self.nclass:
                found.append(((data >> 8) & 0xF, (data >> 4) & 0xF, cls, position,
                              capture_ns(position) > query))
            if mark:
                break
            position += 1
        return found

    # expected flags

    def finish(self):
        starts = {}
        for index, slot in enumerate(self.slots):
            if slot.get("start"):
                starts[slot["epoch"]] = index
        for index, slot in enumerate(self.slots):
            start = starts.get(slot["epoch"])
            slot["gnt_flags"] = self.gnt_flags(index, start, slot)
            slot["cfg_flags"] = self.cfg_flags(index, start, slot)

    def spacing(self, first, second):
        if second >= len(self.slots):
            return None
        return self.slots[second]["mark"]["index"] - self.slots[first]["mark"]["index"]

    def gnt_flags(self, index, start, slot):
        """(value, mask) of the grant frame flags: ready or a peer gone, and counting started."""
        if start is None or index <= start:
            return 0b01, 0b11
        if index == start + 1:
            gap = self.spacing(start, index)
            return (0b01, 0b11) if gap is not None and gap <= 25 else (0b01, 0b00)
        if slot.get("gone") is None:
            return 0b10, 0b10
        return 0b10 | slot["gone"], 0b11

    def cfg_flags(self, index, start, slot):
        """(value, mask) of the configuration frame flags: counting, no peer."""
        no_peer = slot.get("no_peer_cases", [False])
        value, mask = 0, 0
        if len(set(no_peer)) == 1:
            value |= int(no_peer[0]) << 1
            mask |= 0b10
        if start is None or index < start:
            mask |= 0b01
        elif index == start + 1:
            gap = self.spacing(index, index + 1)
            if gap is not None and gap <= 36:
                value |= 1
                mask |= 1
        elif index > start + 1:
            value |= 1
            mask |= 1
        return value, mask


# Slot timing of three copies, for the latency table and the vote window

def copy_timing(mark_ns, clock_phase_ns, divider_phase, sync_edges=2):
    """Core-cycle events of one copy for a mark taken at mark_ns."""
    first_edge = clock_phase_ns + math.ceil((mark_ns - clock_phase_ns) / CLK_NS + 1e-9) * CLK_NS
    pop = first_edge + cycles(sync_edges + 1)
    done = pop + cycles(15)
    edge = done
    while round((edge - clock_phase_ns) / CLK_NS) % 2 != divider_phase:
        edge += CLK_NS
    return {"pop": pop, "gnt_start": edge, "vote": pop + cycles(53), "clock_phase": clock_phase_ns,
            "divider_phase": divider_phase}


def handoff_done(sender, receiver, peer_clock_delay_ns=1.0, handoff_cycles=4):
    """When the receiving copy has a sender's frame in its own clock domain."""
    last_captured = sender["gnt_start"] + 14 * PEER_NS + PEER_NS + peer_clock_delay_ns
    edge = receiver["clock_phase"] + math.ceil(
        (last_captured - receiver["clock_phase"]) / CLK_NS + 1e-9) * CLK_NS
    return edge + cycles(handoff_cycles - 1)


def in_window(receiver, done):
    offset = (done - receiver["pop"]) / CLK_NS
    return 41 - 1e-6 <= offset <= 52 + 1e-6


def latency_cycles(mark_ns, timing):
    vote = timing["vote"]
    edge = vote + CLK_NS
    while round((edge - timing["clock_phase"]) / CLK_NS) % 2 != timing["divider_phase"]:
        edge += CLK_NS
    return (edge + CLK_NS - mark_ns) / CLK_NS
