"""One Katun-SCH copy at slot level: counts, pointers, matching, vote and repair."""

from collections import namedtuple

from model import frames

NPORT = 16
NCLASS = 4
ITERATIONS = 4
COUNT_MAX = (1 << 24) - 1
COUNTER_MAX = 0xFFFF

COUNTER_NAMES = (
    "PARITY_ERRORS", "CLASS_ERRORS", "OVERRUNS", "DROPPED", "SATURATED",
    "MISMATCHES", "NO_MAJORITY", "PEER_A_CRC", "PEER_B_CRC",
    "PEER_A_MISSING", "PEER_B_MISSING", "ECC_SINGLE", "ECC_DOUBLE",
    "SLOTS", "REPAIRS",
)

ALARM_OVERRUN = 1
ALARM_NO_PEER = 2
ALARM_ECC = 4
ALARM_BIST = 8

# Two live copies: votes that a peer must miss first, and the votes missed by
# peer A and peer B after a reset of the scheduler core
ABSENT_LIMIT = 4
LINK_START = (ABSENT_LIMIT, ABSENT_LIMIT)

# Start-up: a peer counts as present until it has missed this many votes in a
# row, and without both peers valid the start needs the same peers present for
# STEADY_VOTES votes
PRESENT_LIMIT = 3
STEADY_VOTES = 8

# Outputs lost at the last vote by the own copy, peer A and peer B, each as
# pairs of the output and the voted entry there
NO_LOSSES = ((), (), ())

# What a copy keeps from vote to vote: the votes each peer missed, the
# outputs lost at the last vote, the peers present at that vote and the votes
# since that set last changed
VoteState = namedtuple("VoteState", "link lost present steady")
VOTE_START = VoteState(LINK_START, NO_LOSSES, (False, False), 0)


class Ambiguous(Exception):
    """The expected result depends on timing that the specification leaves open."""

    def __init__(self, message, positions=()):
        super().__init__(message)
        self.positions = list(positions)


class Match:
    def __init__(self, source, cls, first):
        self.input = source
        self.cls = cls
        self.first = first
        self.marked = False

    def __repr__(self):
        return f"Match({self.input}, c{self.cls}, first={self.first}, marked={self.marked})"


def entries_of(schedule):
    return [None if m is None else m.input for m in schedule]


def peer_gone(link):
    """A peer's frame was missing at the last ABSENT_LIMIT votes."""
    return max(link) >= ABSENT_LIMIT


def connected(entries):
    return sum(1 for entry in entries if entry is not None)


def preferred(partner, own):
    """The two-copy rule takes the vector with more connections, then the lower one."""
    if connected(partner) != connected(own):
        return connected(partner) > connected(own)
    return frames.pack_vector(partner) < frames.pack_vector(own)


def losses(entries, voted):
    """Outputs where the voted entry is valid and the copy's differs, with that entry."""
    return tuple((j, voted[j]) for j in range(NPORT) if voted[j] is not None and entries[j] != voted[j])


def suspect(entries, lost):
    """The vector offers again the voted entry at an output that its copy lost."""
    return any(entries[j] == entry for j, entry in lost)


def parity_good(data):
    return bin(data & 0xFFF).count("1") % 2 == 0


def request_word(source, output, cls):
    value = (source << 8) | (output << 4) | (cls << 1)
    if bin(value).count("1") % 2:
        value |= 1
    return value


class Counter:
    """A saturating 16-bit counter known as a range where timing is open."""

    def __init__(self):
        self.low = 0
        self.high = 0

    def add(self, amount=1, maybe=0):
        self.low = min(COUNTER_MAX, self.low + amount)
        self.high = min(COUNTER_MAX, self.high + amount + maybe)

    def clear(self):
        self.low = 0
        self.high = 0

    def exact(self):
        return self.low == self.high


class Copy:
    def __init__(self, name, nclass=NCLASS):
        self.name = name
        self.nclass = nclass
        self.counters = {key: Counter() for key in COUNTER_NAMES}
        self.alarm = 0
        self.alarm_open = 0
        self.core_reset()

    # state

    def core_reset(self):
        self.count = [[[0] * self.nclass for _ in range(NPORT)] for _ in range(NPORT)]
        self.grant_ptr = [[0] * self.nclass for _ in range(NPORT)]
        self.accept_ptr = [[0] * self.nclass for _ in range(NPORT)]
        self.waiting = None
        self.waiting_first = None
        self.pending = None
        self.started = False
        self.start_slot = None
        self.counting = False
        self.forced = {}
        self.states = {VOTE_START}
        self.links_before = {LINK_START}

    def registers_reset(self):
        for counter in self.counters.values():
            counter.clear()
        self.alarm = 0
        self.alarm_open = 0

    def bump(self, name, amount=1, maybe=0):
        self.counters[name].add(amount, maybe)

    def highest(self, source, output):
        for cls in range(self.nclass - 1, -1, -1):
            if self.count[source][output][cls] > 0:
                return cls
        return None

    def pair_classes(self):
        return [[self.highest(i, j) for j in range(NPORT)] for i in range(NPORT)]

    # requests

    def add_request(self, source, output, cls):
        if self.count[source][output][cls] >= COUNT_MAX:
            self.bump("SATURATED")
            return False
        self.count[source][output][cls] += 1
        return True

    # matching

    def match(self):
        snapshot = self.pair_classes()
        free_inputs = set(range(NPORT))
        free_outputs = set(range(NPORT))
        schedule = [None] * NPORT
        for iteration in range(ITERATIONS):
            grants = {}
            for j in sorted(free_outputs):
                requests = [(i, snapshot[i][j]) for i in free_inputs if snapshot[i][j] is not None]
                if not requests:
                    continue
                top = max(cls for _, cls in requests)
                pointer = self.grant_ptr[j][top]
                candidates = [i for i, cls in requests if cls == top]
                chosen = min(candidates, key=lambda i: (i - pointer) % NPORT)
                grants.setdefault(chosen, []).append((j, top))
            for i, offers in grants.items():
                top = max(cls for _, cls in offers)
                pointer = self.accept_ptr[i][top]
                candidates = [j for j, cls in offers if cls == top]
                chosen = min(candidates, key=lambda j: (j - pointer) % NPORT)
                schedule[chosen] = Match(i, top, iteration == 0)
                free_inputs.discard(i)
                free_outputs.discard(chosen)
        return schedule

    def force(self, schedule, forced):
        """Replace entries of a local schedule, as an upset of the matcher's output registers would.

        The first-iteration flags are registers of their own and keep their values.
        """
        firsts = [entry is not None and entry.first for entry in schedule]
        for output, source in forced.items():
            if callable(source):
                source = source(self, schedule, output)
            if source is None:
                schedule[output] = None
                continue
            cls = self.highest(source, output)
            if cls is None:
                raise ValueError(f"{self.name}: forced pair ({source}, {output}) is empty")
            schedule[output] = Match(source, cls, firsts[output])
        return schedule

    def run_slot(self, forced=None, early=()):
        """Snapshot, iterations and speculative decrements, then the previous slot's vote.

        The vote is held until this point, after the next slot's iterations, which is
        where every copy applies it whatever the spacing of the marks.
        """
        schedule = self.match()
        firsts = [entry is not None and entry.first for entry in schedule]
        if forced:
            schedule = self.force(schedule, forced)
        for output, entry in enumerate(schedule):
            if entry is not None:
                self.count[entry.input][output][entry.cls] -= 1
        if self.pending is not None:
            self.apply_vote(self.pending, schedule, early)
            self.pending = None
        self.waiting = schedule
        self.waiting_first = firsts
        return schedule

    # vote

    def state(self):
        if len(self.states) != 1:
            raise Ambiguous(f"{self.name}: the vote state depends on a peer at its reset")
        return next(iter(self.states))

    def gone_flags(self):
        """Possible values of flag 0 in this copy's next grant frame.

        Before counting it is the ready flag. Once counting, it tells whether a
        peer was missing at the vote two slots back and the votes before it.
        """
        if not self.counting:
            return {1}
        return {int(peer_gone(link)) for link in self.links_before}

    def vote(self, peer_a, peer_b, flags=(0, 0, 0), state=None):
        """Vote on the waiting schedule. Peers are entry lists, or None when not valid.

        flags are flag 0 of the own, peer A and peer B grant frames of the slot.
        The result carries the vote state after the vote; take_vote keeps it.
        """
        own = entries_of(self.waiting)
        state = self.state() if state is None else state
        absent_a, absent_b = state.link
        own_flag, flag_a, flag_b = flags

        # two live copies: the third missing now, and both frames report a gone peer
        partner = None
        port = ""
        if own_flag and peer_a is not None and peer_b is None and flag_a:
            partner, port = peer_a, "A"
        elif own_flag and peer_b is not None and peer_a is None and flag_b:
            partner, port = peer_b, "B"

        # The loser of the last vote made this entry before its repair. A
        # vector that offers the cell connected there again gives way to one
        # that does not, and the counts decide between two that are alike.
        lost_own, lost_a, lost_b = state.lost
        adopt = False
        if partner is not None:
            own_suspect = suspect(own, lost_own)
            partner_suspect = suspect(partner, lost_a if port == "A" else lost_b)
            if own_suspect != partner_suspect:
                adopt = own_suspect
            else:
                adopt = preferred(partner, own)

        # start-up: both peers valid, or the same peers present for STEADY_VOTES votes
        present = (peer_a is not None or absent_a < PRESENT_LIMIT,
                   peer_b is not None or absent_b < PRESENT_LIMIT)
        steady = 1 if present != state.present else min(STEADY_VOTES, state.steady + 1)
        may_start = (peer_a is not None and peer_b is not None) or steady == STEADY_VOTES

        voted = []
        effective = []
        mismatches = 0
        no_majority = 0
        for j in range(NPORT):
            mine = own[j]
            if peer_a is not None and peer_b is not None:
                a, b = peer_a[j], peer_b[j]
                if a == b:
                    result = a
                elif mine == a or mine == b:
                    result = mine
                else:
                    result = None
                    no_majority += 1
                chosen = a if a == b else mine
            elif peer_a is not None or peer_b is not None:
                other = peer_a[j] if peer_a is not None else peer_b[j]
                if other == mine:
                    result = mine
                else:
                    no_majority += 1
                    if adopt:
                        result = other
                    elif partner is not None:
                        result = mine
                    else:
                        result = None
                chosen = other if adopt else mine
            else:
                result = mine
                chosen = mine
            if result != mine:
                mismatches += 1
            voted.append(result)
            effective.append(chosen)
        lost = (losses(own, voted),
                () if peer_a is None else losses(peer_a, voted),
                () if peer_b is None else losses(peer_b, voted))
        absent_a = 0 if peer_a is not None else min(ABSENT_LIMIT, absent_a + 1)
        absent_b = 0 if peer_b is not None else min(ABSENT_LIMIT, absent_b + 1)
        return {
            "own": self.waiting,
            "first": self.waiting_first,
            "voted": voted,
            "effective": effective,
            "mismatches": mismatches,
            "no_majority": no_majority,
            "repairs": sum(1 for j in range(NPORT) if effective[j] != own[j]),
            "no_peer": peer_a is None and peer_b is None,
            "two_copy": partner is not None,
            "adopted": adopt,
            "may_start": may_start,
            "state": VoteState((absent_a, absent_b), lost, present, steady),
        }

    def take_vote(self, results):
        """Hold a vote for its repair; results are its possible outcomes, alike in effect."""
        self.pending = results[0]
        self.links_before = {state.link for state in self.states}
        self.states = {result["state"] for result in results}

    def move_pointers(self, source, output, cls, moved):
        """Outputs come in ascending order, so the lowest output keeps a shared accept pointer."""
        self.grant_ptr[output][cls] = (source + 1) % NPORT
        if (source, cls) in moved:
            return
        moved.add((source, cls))
        self.accept_ptr[source][cls] = (output + 1) % NPORT

    def status_class(self, source, output, early, marked=False):
        """Highest class above zero, open where a request near the query could raise it."""
        cls = self.highest(source, output)
        floor = -1 if cls is None else cls
        late = [request[3] for request in early
                if request[0] == source and request[1] == output and request[2] > floor
                and (marked or len(request) < 5 or not request[4])]
        if late:
            raise Ambiguous(f"{self.name}: repair class of ({source}, {output}) "
                            f"depends on a request of the next slot", late)
        return cls

    def apply_vote(self, result, waiting_now, early=()):
        """Counts and pointers from a vote, with the next slot's matches waiting."""
        moved = set()

        # One query serves the release, and with a mark it waits for the undos.
        marked_release = any(own is not None and own.marked for own in result["own"])
        taken = {own.input for own, first, chosen in zip(result["own"], result["first"], result["effective"])
                 if own is not None and first and chosen != own.input}
        for j in range(NPORT):
            own = result["own"][j]
            chosen = result["effective"][j]
            mine = None if own is None else own.input
            later = waiting_now[j] if waiting_now is not None else None
            if own is not None and own.marked and chosen == mine:
                self.count[own.input][j][own.cls] += 1

                # The next slot's own decrement of the same pair would hide this
                # one's class from the status bits, so it is used and marked.
                if later is not None and later.input == chosen:
                    later.marked = True
                    self.count[chosen][j][later.cls] -= 1
                else:
                    cls = self.status_class(chosen, j, early, marked_release)
                    if cls is not None:
                        self.count[chosen][j][cls] -= 1
                if own.first:
                    self.move_pointers(mine, j, own.cls, moved)
                continue
            if chosen == mine:
                if own is not None and own.first:
                    self.move_pointers(mine, j, own.cls, moved)
                continue
            if own is not None:
                self.count[own.input][j][own.cls] += 1
            if chosen is None:
                continue
            if later is not None and later.input == chosen:
                cls = later.cls
                later.marked = True
                self.count[chosen][j][cls] -= 1
            else:
                cls = self.status_class(chosen, j, early, marked_release)
                if cls is None:
                    continue
                self.count[chosen][j][cls] -= 1

            # The first iteration of a copy whose counts and pointers were right
            # accepts what the majority's did, so the own flag tells whether the
            # voted match was a first-iteration accept. An input that the copy's
            # first iteration gave to another output, which the vote replaced,
            # was free in the majority's first iteration.
            if result["first"][j] or chosen in taken:
                self.move_pointers(chosen, j, cls, moved)

    def settled(self):
        """True when the held vote changes no count, so a quiet read is exact."""
        if self.pending is None:
            return True
        for j in range(NPORT):
            own = self.pending["own"][j]
            mine = None if own is None else own.input
            if own is not None and own.marked:
                return False
            if self.pending["effective"][j] != mine:
                return False
        return True
