"""Unit tests of the reference model from the specification's examples."""

import re
from pathlib import Path

import pytest

from model import frames
from model.card import (
    CLK_NS, Card, Scenario, capture_ns, copy_timing, handoff_done, in_window, latency_cycles,
)
from model.katun import (
    ABSENT_LIMIT, NCLASS, NPORT, STEADY_VOTES, VOTE_START, Copy, Match, entries_of, request_word,
)


RTL_PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "katun_pkg.sv"


def empty_copy():
    return Copy("test")


def package_classes(text):
    found = re.findall(r"localparam\s+int\s+NCLASS\s*=\s*(\d+)\s*;", text)
    assert len(found) == 1, "NCLASS must be set once in the RTL package"
    return int(found[0])


# sizing

def test_class_count_matches_the_rtl_package():
    assert package_classes(RTL_PACKAGE.read_text()) == NCLASS


def test_class_count_is_in_the_accepted_range():
    assert 4 <= NCLASS <= 8


# frames

def test_crc_example_after_first_bit():
    # Only W[0] set gives 0x07 once bit 0 is in, then 81 zero bits follow
    register = 0x07
    for _ in range(81):
        feedback = (register >> 7) & 1
        register = (register << 1) & 0xFF
        if feedback:
            register ^= 0x07
    assert frames.crc8(1) == register


def test_crc_of_zero_word_is_zero():
    assert frames.crc8(0) == 0


def test_crc_catches_every_single_bit_error():
    body = frames.body([3, None, 7] + [None] * 13, 1, 0)
    good = frames.crc8(body)
    for bit in range(82):
        assert frames.crc8(body ^ (1 << bit)) != good


def test_beats_carry_six_bits_each_beat_zero_first():
    entries = [None] * 16
    entries[0] = 5
    entries[1] = 9
    word = frames.word(entries, 1, 1)
    beats = frames.beats(word)
    assert len(beats) == 15
    assert beats[0] == (0x15 | (0x19 << 5)) & 0x3F
    assert frames.from_beats(beats) == word
    assert frames.crc_good(word)
    assert frames.unpack_vector(word) == entries


# matching

def test_plan_example_class_three_first_then_class_one():
    copy = empty_copy()
    copy.count[3][7][1] = 5
    copy.count[3][7][3] = 1
    schedule = copy.run_slot()
    assert schedule[7].input == 3 and schedule[7].cls == 3
    assert copy.count[3][7][3] == 0
    assert copy.pair_classes()[3][7] == 1


def test_output_grants_the_highest_requested_class():
    copy = empty_copy()
    copy.count[1][4][1] = 1
    copy.count[9][4][3] = 1
    schedule = copy.match()
    assert schedule[4].input == 9 and schedule[4].cls == 3


def test_grant_round_robin_from_the_pointer():
    copy = empty_copy()
    for source in (2, 6, 9):
        copy.count[source][0][3] = 1
    copy.grant_ptr[0][3] = 5
    assert copy.match()[0].input == 6
    copy.grant_ptr[0][3] = 10
    assert copy.match()[0].input == 2


def test_accept_round_robin_from_the_pointer():
    copy = empty_copy()
    for output in (1, 8, 12):
        copy.count[4][output][0] = 1
    copy.accept_ptr[4][0] = 9
    schedule = copy.match()
    assert schedule[12] is not None and schedule[12].input == 4 and schedule[12].first
    assert schedule[1] is None or schedule[1].input != 4


def test_later_iterations_fill_unmatched_pairs_and_are_not_first():
    copy = empty_copy()
    # outputs 0 and 1 both grant input 0 first, so output 1 matches input 1 later
    copy.count[0][0][0] = 1
    copy.count[0][1][0] = 1
    copy.count[1][1][0] = 1
    schedule = copy.match()
    assert schedule[0].input == 0 and schedule[0].first
    assert schedule[1].input == 1 and not schedule[1].first


# vote and repair

def vote_of(copy, peer_a, peer_b, flags=(0, 0, 0)):
    copy.take_vote([copy.vote(peer_a, peer_b, flags)])
    return copy.pending


def test_vote_rules():
    copy = empty_copy()
    copy.waiting = [Match(1, 0, True)] + [None] * 15
    other = [2] + [None] * 15
    third = [3] + [None] * 15
    assert vote_of(copy, other, other)["voted"][0] == 2
    result = vote_of(copy, other, third)
    assert result["voted"][0] is None and result["no_majority"] == 1
    assert result["effective"][0] == 1
    result = vote_of(copy, other, None)
    assert result["voted"][0] is None and result["no_majority"] == 1
    result = vote_of(copy, None, None)
    assert result["voted"][0] == 1 and result["no_peer"]
    result = vote_of(copy, [1] + [None] * 15, None)
    assert result["voted"][0] == 1 and result["mismatches"] == 0


def test_agreeing_first_iteration_accept_moves_pointers_at_the_fixed_point():
    copy = empty_copy()
    copy.count[5][9][2] = 3
    schedule = copy.run_slot()
    assert schedule[9].first
    vote_of(copy, frames.unpack_vector(frames.pack_vector([m and m.input for m in schedule])),
            [m and m.input for m in schedule])
    assert copy.grant_ptr[9][2] == 0
    copy.run_slot()
    assert copy.grant_ptr[9][2] == 6
    assert copy.accept_ptr[5][2] == 10


def test_two_moves_of_one_input_and_class_keep_the_lower_output_accept_pointer():
    copy = empty_copy()
    moved = set()
    copy.move_pointers(6, 4, 2, moved)
    copy.move_pointers(6, 11, 2, moved)
    assert copy.accept_ptr[6][2] == 5
    assert copy.grant_ptr[4][2] == 7 and copy.grant_ptr[11][2] == 7


def test_repair_undoes_the_own_match_and_drops_a_decrement_below_zero():
    copy = empty_copy()
    copy.count[2][0][1] = 1
    schedule = copy.run_slot()
    assert schedule[0].input == 2
    peers = [7] + [None] * 15
    assert vote_of(copy, peers, peers)["repairs"] == 1
    copy.run_slot()
    assert copy.count[2][0][1] == 1
    assert copy.count[7][0] == [0] * NCLASS


def test_lost_copy_rejoins_with_equal_counts():
    # One class on two pairs: the copy matches (0, 0) while the card matches (1, 0),
    # so the copy loses, then takes the card's pair as its waiting decrement
    copy = empty_copy()
    card_view = empty_copy()
    for state in (copy, card_view):
        state.count[0][0][0] = 1
        state.count[1][0][0] = 1
    card_view.grant_ptr[0][0] = 1
    marked = False
    for _ in range(4):
        own = copy.run_slot()
        card = card_view.run_slot()
        marked = marked or any(entry is not None and entry.marked for entry in own)
        majority = [entry and entry.input for entry in card]
        vote_of(copy, majority, majority)
        vote_of(card_view, majority, majority)
    copy.run_slot()
    card_view.run_slot()
    assert marked
    assert copy.count == card_view.count


# two live copies

def idle_vector():
    return [None] * NPORT


def test_the_rule_needs_a_gone_peer_in_both_frames():
    partner = [3] + [None] * 15
    for flags, in_force in (((0, 0, 0), False), ((1, 0, 0), False), ((0, 1, 0), False), ((1, 1, 0), True)):
        copy = empty_copy()
        copy.waiting = [Match(6, 0, True)] + [None] * 15
        result = vote_of(copy, partner, None, flags)
        assert result["two_copy"] == in_force
        if in_force:
            assert result["adopted"] and result["voted"][0] == 3 and result["effective"][0] == 3
            assert result["no_majority"] == 1 and result["mismatches"] == 1 and result["repairs"] == 1
        else:
            assert result["voted"][0] is None and result["effective"][0] == 6


def test_the_lower_vector_is_kept_by_its_own_copy():
    copy = empty_copy()
    copy.waiting = [Match(3, 0, True)] + [None] * 15
    result = vote_of(copy, None, [6] + [None] * 15, (1, 0, 1))
    assert result["two_copy"] and not result["adopted"]
    assert result["voted"][0] == 3 and result["effective"][0] == 3
    assert result["mismatches"] == 0 and result["repairs"] == 0 and result["no_majority"] == 1


def test_more_connections_win_over_a_lower_vector():
    copy = empty_copy()
    copy.waiting = [Match(0, 0, True)] + [None] * 15
    result = vote_of(copy, idle_vector(), None, (1, 1, 0))
    assert not result["adopted"] and result["voted"][0] == 0
    copy = empty_copy()
    copy.waiting = [None, Match(9, 1, True)] + [None] * 14
    result = vote_of(copy, [2, 4] + [None] * 14, None, (1, 1, 0))
    assert result["adopted"] and result["voted"][:2] == [2, 4]


def two_copy_vote(copy, own, partner, port="A"):
    copy.waiting = [None if source is None else Match(source, 0, True) for source in own]
    if port == "A":
        return vote_of(copy, partner, None, (1, 1, 0))
    return vote_of(copy, None, partner, (1, 0, 1))


def test_a_vector_that_offers_the_voted_cell_again_gives_way():
    # Output 0 decides which vector is lower. The own vector wins vote 0, so
    # the partner lost output 0 to input 2. At vote 1 the partner offers input
    # 2 there again and gives way, although its vector is the lower one. Vote
    # 2 is on equal vectors. The partner wins vote 3, and at vote 4 the own
    # vector offers input 2 again and gives way in turn.
    copy = empty_copy()
    lower, higher = [2] + [None] * 15, [7] + [None] * 15
    assert not two_copy_vote(copy, lower, higher)["adopted"]
    result = two_copy_vote(copy, higher, lower)
    assert result["two_copy"] and not result["adopted"]
    assert result["voted"][0] == 7 and result["effective"][0] == 7 and result["repairs"] == 0
    assert not two_copy_vote(copy, lower, lower)["adopted"]
    assert two_copy_vote(copy, higher, lower)["adopted"]
    result = two_copy_vote(copy, lower, higher)
    assert result["adopted"] and result["voted"][0] == 7 and result["repairs"] == 1


def test_the_counts_decide_again_once_the_loser_stops_repeating():
    # The partner's lower vector wins vote 0 at output 4. At vote 1 the own
    # vector offers that cell (2, 4) again and gives way, so output 4 is idle.
    # At vote 2 the own vector offers (6, 4), which no vote connected, and
    # wins by its extra connection, as it does at vote 3 against a partner
    # that lost output 4 to it but does not offer input 6 again.
    copy = empty_copy()
    own = [9, None, None, None, 6] + [None] * 11
    partner = [9, None, None, None, 2] + [None] * 11
    assert two_copy_vote(copy, own, partner)["adopted"]
    own[4] = 2
    partner[4] = None
    result = two_copy_vote(copy, own, partner)
    assert result["adopted"] and result["voted"][4] is None
    own[4] = 6
    for _ in range(2):
        result = two_copy_vote(copy, own, partner)
        assert result["two_copy"] and not result["adopted"]
        assert result["voted"][4] == 6 and result["repairs"] == 0


def test_the_outputs_lost_at_a_vote_of_three_count_at_the_next_two_copy_vote():
    # Both peers take input 3 at output 5 against the own input 8. Peer B then
    # drops out, and the own vector that offers input 3 again gives way to
    # peer A's, although it is the lower one. Where peer A is the one that
    # lost, its repeated input 3 gives way to the own input 8 instead.
    copy = empty_copy()
    copy.waiting = [None] * 5 + [Match(8, 0, True)] + [None] * 10
    vote_of(copy, [None] * 5 + [3] + [None] * 10, [None] * 5 + [3] + [None] * 10)
    result = two_copy_vote(copy, [None] * 5 + [3] + [None] * 10, [None] * 5 + [8] + [None] * 10)
    assert result["two_copy"] and result["adopted"] and result["voted"][5] == 8
    copy = empty_copy()
    copy.waiting = [None] * 5 + [Match(3, 0, True)] + [None] * 10
    vote_of(copy, [None] * 5 + [8] + [None] * 10, [None] * 5 + [3] + [None] * 10)
    result = two_copy_vote(copy, [None] * 5 + [8] + [None] * 10, [None] * 5 + [3] + [None] * 10)
    assert result["two_copy"] and not result["adopted"] and result["voted"][5] == 8


def test_the_outputs_lost_by_one_peer_do_not_pass_to_the_other():
    # Peer A loses output 0 to the own input 2 at vote 0. At vote 1 peer B,
    # whose frame took no part in vote 0, offers input 2 there and wins as
    # the lower vector.
    copy = empty_copy()
    lower, higher = [2] + [None] * 15, [7] + [None] * 15
    assert not two_copy_vote(copy, lower, higher)["adopted"]
    result = two_copy_vote(copy, higher, lower, port="B")
    assert result["two_copy"] and result["adopted"]


def test_an_idle_output_of_a_vote_without_the_rule_is_not_lost():
    # The partner's flag 0 is clear at vote 1, so the rule is off and the
    # differing output 0 is idle. Nothing is lost there, and at vote 2 the
    # counts decide.
    copy = empty_copy()
    lower, higher = [2] + [None] * 15, [7] + [None] * 15
    assert not two_copy_vote(copy, lower, higher)["adopted"]
    copy.waiting = [Match(7, 0, True)] + [None] * 15
    result = vote_of(copy, lower, None, (1, 0, 0))
    assert not result["two_copy"] and result["voted"][0] is None
    assert two_copy_vote(copy, higher, lower)["adopted"]


# start-up

def start_votes(copy, peers_by_vote):
    """may_start at each vote, for peers given per vote as (peer A valid, peer B valid)."""
    found = []
    for valid_a, valid_b in peers_by_vote:
        copy.waiting = idle_vector()
        result = vote_of(copy, idle_vector() if valid_a else None, idle_vector() if valid_b else None)
        found.append(result["may_start"])
    return found


def test_a_copy_without_peers_may_start_at_its_eighth_vote():
    assert start_votes(empty_copy(), [(False, False)] * 10) == [False] * 7 + [True] * 3


def test_both_peers_valid_allow_the_start_at_once():
    assert start_votes(empty_copy(), [(True, True)] + [(False, True)] * 3) == [True, False, False, False]


def test_a_peer_that_appears_starts_the_count_again():
    votes = [(False, False)] * 5 + [(True, False)] * 9
    assert start_votes(empty_copy(), votes) == [False] * 12 + [True] * 2


def test_a_peer_stays_present_through_three_missed_votes():
    # Peer A leaves the present set at its fourth missed vote, vote 11, and
    # the count starts again there.
    votes = [(True, False)] * 8 + [(False, False)] * 12
    assert start_votes(empty_copy(), votes) == [False] * 7 + [True] * 4 + [False] * 7 + [True] * 2


def test_the_chip_with_one_peer_starts_after_eight_votes():
    # Peer A is out of service from the reset, so the chip and peer B see one
    # peer each and fix the start at vote 7, counting from mark 9.
    scenario = Scenario("unit")
    scenario.idle_until(2600.0)
    for slot in range(14):
        scenario.out.add((slot, "A"))
        slot_of_requests(scenario, [request_word(1, 2, 3)])
    card = Card(scenario).run()
    assert card.dut.start_slot == 7
    assert card.start_mark["dut"] == 9 and card.start_mark["B"] == 9
    assert [slot.get("start", False) for slot in card.slots].index(True) == 7


def test_the_gone_flag_follows_the_vote_two_slots_back():
    copy = empty_copy()
    copy.counting = True
    partner = idle_vector()
    copy.waiting = idle_vector()
    assert copy.gone_flags() == {1}
    flags = []
    for votes in range(7):
        copy.waiting = idle_vector()
        vote_of(copy, partner, partner if votes < 2 else None)
        flags.append(copy.gone_flags())
    # the frame after vote v carries the state after vote v - 1
    assert flags == [{1}, {0}, {0}, {0}, {0}, {0}, {1}]


def copy_with_link(link):
    """A copy whose peers have missed the given numbers of votes, present as such for a while."""
    copy = empty_copy()
    present = tuple(missed < ABSENT_LIMIT - 1 for missed in link)
    copy.states = {VOTE_START._replace(link=link, present=present, steady=STEADY_VOTES)}
    copy.links_before = {link}
    return copy


def running_copy():
    """A copy that has voted with both peers for a while."""
    return copy_with_link((0, 0))


def gone_copy():
    """A copy of a card whose third copy has been out of service for a while."""
    return copy_with_link((0, ABSENT_LIMIT))


def run_card(copies, slots, seen=None, requests=None, forced=None, counting=None):
    """Copies of a card, None where a copy is out of service; returns the votes per slot and copy.

    seen(receiver, sender, slot) tells whether a frame arrives, and counting(index, slot)
    whether a copy counts the requests of a slot.
    """
    history = []
    for slot in range(slots):
        live = [index for index, copy in enumerate(copies) if copy is not None]
        for index in live:
            if counting is None or counting(index, slot):
                copies[index].counting = True
                for source, output, cls in (requests or {}).get(slot, ()):
                    copies[index].add_request(source, output, cls)
        local = {index: entries_of(copies[index].run_slot((forced or {}).get((slot, index)))) for index in live}
        flag = {index: next(iter(copies[index].gone_flags())) for index in live}
        voted = {}
        for index in live:
            views = []
            flags = [flag[index]]
            for other in (k for k in range(3) if k != index):
                arrives = other in local and (seen is None or seen(index, other, slot))
                views.append(local[other] if arrives else None)
                flags.append(flag[other] if arrives else 0)
            voted[index] = vote_of(copies[index], views[0], views[1], tuple(flags))
        history.append(voted)
    for index in range(3):
        if copies[index] is not None:
            copies[index].run_slot()
    return history


def configured_cells(history, index):
    cells = [[0] * NPORT for _ in range(NPORT)]
    for voted in history:
        for output, source in enumerate(voted[index]["voted"]):
            if source is not None:
                cells[source][output] += 1
    return cells


def test_two_copies_that_disagree_both_configure_every_cell():
    copies = [gone_copy(), gone_copy(), None]
    for copy in copies[:2]:
        copy.count[2][7][1] = 3
        copy.count[5][7][1] = 3
    history = run_card(copies, 10, forced={(1, 0): {7: 5}})
    assert all(voted[0]["voted"] == voted[1]["voted"] for voted in history)
    cells = configured_cells(history, 0)
    assert cells[2][7] == 3 and cells[5][7] == 3
    assert copies[0].count == copies[1].count
    assert all(value == 0 for row in copies[0].count for pair in row for value in pair)


def test_a_copy_that_misses_one_peer_keeps_to_the_majority():
    # Copy 1 never receives copy 2, while copies 0 and 2 receive everything.
    # Copy 0 holds three class-3 cells of (2, 5) that the others lack, so its
    # vector is the lower one at output 5 and it loses every vote there.
    copies = [running_copy(), running_copy(), running_copy()]
    for copy in copies:
        copy.count[7][5][0] = 3
    copies[0].count[2][5][3] = 3
    history = run_card(copies, 12, seen=lambda receiver, sender, slot: (receiver, sender) != (1, 2))
    # copy 1 leaves output 5 idle where copy 0 differs, and keeps its own entry
    for voted in history:
        assert not voted[1]["two_copy"]
        assert voted[1]["effective"] == voted[2]["voted"]
        assert all(mine in (theirs, None) for mine, theirs in zip(voted[1]["voted"], voted[2]["voted"]))
    assert configured_cells(history, 2)[7][5] == 3
    assert copies[1].count == copies[2].count
    assert copies[0].count[7][5] == copies[2].count[7][5]


@pytest.mark.parametrize("lost", [(), (2, 3)])
def test_a_copy_that_rejoins_follows_the_copy_with_the_backlog(lost):
    # Copy 1 restarts with zero counts and counts from slot 2 on, so its
    # vectors connect fewer outputs. Copy 0 can lose copy 1's first frames.
    copies = [gone_copy(), empty_copy(), None]
    copies[0].count[4][1][0] = 2
    copies[0].count[8][3][2] = 1
    requests = {1: [(4, 1, 0)], 3: [(8, 3, 2), (10, 3, 1)], 4: [(4, 1, 0)]}
    history = run_card(copies, 12, requests=requests,
                       seen=lambda receiver, sender, slot: not (receiver == 0 and slot in lost),
                       counting=lambda index, slot: index == 0 or slot >= 2)
    agreed = [voted for slot, voted in enumerate(history) if slot not in lost]
    assert all(voted[0]["voted"] == voted[1]["voted"] for voted in agreed)
    cells = configured_cells(history, 0)
    assert cells[4][1] == 4 and cells[8][3] == 2 and cells[10][3] == 1
    assert copies[0].count == copies[1].count


@pytest.mark.parametrize("backlog", [0, 1])
def test_the_copy_with_the_backlog_is_followed_after_it_lost_a_vote(backlog):
    # Two live copies. The copy with the backlog holds two cells of (6, 4) and
    # one of (2, 4), with its grant pointer of output 4 at 6, and the other
    # copy holds the cell of (2, 4) alone. The other copy wins vote 0 with the
    # lower vector. The copy with the backlog must then win the votes at which
    # it offers input 6, so that every cell is connected once.
    copies = [gone_copy(), gone_copy(), None]
    for copy in copies[:2]:
        copy.count[2][4][0] = 1
    copies[backlog].count[6][4][0] = 2
    copies[backlog].grant_ptr[4][0] = 6
    history = run_card(copies, 8)
    assert history[0][0]["voted"][4] == 2
    assert all(voted[0]["voted"] == voted[1]["voted"] for voted in history)
    cells = configured_cells(history, 0)
    assert cells[2][4] == 1 and cells[6][4] == 2
    assert all(value == 0 for copy in copies[:2] for row in copy.count for pair in row for value in pair)


@pytest.mark.parametrize("loser", [0, 1])
def test_a_cell_lost_at_a_vote_of_three_is_not_connected_again_by_two(loser):
    # Copy 2's frames reach the others at slot 0 alone, so vote 0 is of three
    # copies and vote 1 under the two-copy rule. The loser's grant pointer of
    # output 5 reads 4, so it grants input 8 where the others grant input 3.
    # Its slot 1 schedule, made before its repair, offers (3, 5) again with
    # the lower vector, and it must give way to the vector that offers (8, 5).
    copies = [gone_copy(), gone_copy(), running_copy()]
    for copy in copies:
        copy.count[3][5][0] = 1
        copy.count[8][5][0] = 1
    copies[loser].grant_ptr[5][0] = 4
    history = run_card(copies, 4, seen=lambda receiver, sender, slot: sender != 2 or receiver == 2 or slot == 0)
    assert history[0][loser]["voted"][5] == 3 and history[1][0]["two_copy"]
    assert all(voted[0]["voted"] == voted[1]["voted"] for voted in history)
    cells = configured_cells(history, 0)
    assert cells[3][5] == 1 and cells[8][5] == 1
    assert copies[0].count == copies[1].count


def test_a_third_copy_that_rejoins_during_a_difference_idles_that_output():
    # Copies 0 and 1 differ at output 5 in the first slot that copy 2, just
    # restarted, votes in. Three different entries leave the output idle, and
    # copies 0 and 1 keep their decrements (a listed weakness).
    copies = [gone_copy(), gone_copy(), empty_copy()]
    for copy in copies[:2]:
        copy.count[2][5][1] = 2
        copy.count[9][5][1] = 2
    history = run_card(copies, 1, forced={(0, 1): {5: 9}}, counting=lambda index, slot: index < 2)
    assert all(history[0][index]["voted"][5] is None for index in range(3))
    assert history[0][0]["effective"][5] == 2 and history[0][1]["effective"][5] == 9


def test_lost_entry_moves_pointers_where_the_own_entry_was_first():
    # Output 0 loses a first-iteration match and output 1 a third-iteration one
    copy = empty_copy()
    copy.count[4][0][1] = 5
    copy.count[9][1][1] = 5
    copy.waiting = [Match(2, 1, True), Match(3, 1, False)] + [None] * 14
    copy.waiting_first = [True, False] + [False] * 14
    majority = [4, 9] + [None] * 14
    vote_of(copy, majority, majority)
    copy.run_slot()
    assert copy.grant_ptr[0][1] == 5 and copy.accept_ptr[4][1] == 1
    assert copy.grant_ptr[1][1] == 0 and copy.accept_ptr[9][1] == 0


def test_lost_entry_moves_pointers_where_its_input_went_to_a_lost_first_accept():
    # A copy one slot behind gave input 7 to output 1 in its first iteration,
    # while the majority matched 7 to output 10 there and 8 to output 1
    copy = empty_copy()
    copy.count[8][1][3] = 5
    copy.count[7][10][1] = 5
    copy.waiting = [None, Match(7, 3, True)] + [None] * 8 + [Match(3, 1, False)] + [None] * 5
    copy.waiting_first = [False, True] + [False] * 8 + [False] * 6
    majority = [None, 8] + [None] * 8 + [7] + [None] * 5
    vote_of(copy, majority, majority)
    copy.run_slot()
    assert copy.grant_ptr[1][3] == 9 and copy.accept_ptr[8][3] == 2
    assert copy.grant_ptr[10][1] == 8 and copy.accept_ptr[7][1] == 11


def card_of_three():
    copies = [Copy(name) for name in ("copy 0", "victim", "copy 2")]
    for copy in copies:
        for source in range(16):
            for output in range(16):
                copy.count[source][output][(source + output) % NCLASS] = 6
    return copies


def test_copy_with_one_wrong_schedule_agrees_again_from_the_next_slot():
    # Deep queues, so that the wrong slot changes no status bit of the next one.
    # Slot 3 of the victim names other inputs at a first-iteration output and a
    # later-iteration one, with the flags kept.
    copies = card_of_three()
    differing = []
    for slot in range(10):
        schedules = []
        for index, copy in enumerate(copies):
            forced = None
            if index == 1 and slot == 3:
                probe = Copy("probe")
                probe.count = [[row[:] for row in plane] for plane in copy.count]
                probe.grant_ptr = [row[:] for row in copy.grant_ptr]
                probe.accept_ptr = [row[:] for row in copy.accept_ptr]
                real = probe.match()
                later = next(j for j, m in enumerate(real) if m is not None and not m.first)
                first = next(j for j, m in enumerate(real) if m is not None and m.first)
                others = [m.input for j, m in enumerate(real) if m is not None and j not in (later, first)]
                forced = {later: others[0], first: others[1]}
            schedules.append(copy.run_slot(forced))
        entries = [[m and m.input for m in schedule] for schedule in schedules]
        if entries[1] != entries[0]:
            differing.append(slot)
        assert entries[0] == entries[2]
        for index, copy in enumerate(copies):
            others = [entries[k] for k in range(3) if k != index]
            copy.pending = copy.vote(others[0], others[1])
    assert differing == [3]
    assert copies[1].grant_ptr == copies[0].grant_ptr
    assert copies[1].accept_ptr == copies[0].accept_ptr
    assert copies[1].count == copies[0].count



def test_marked_entry_passes_its_mark_to_the_next_slot_on_the_same_pair():
    # The victim serves (15, 7) in slot 0 where the card serves (14, 7) at class
    # 1. A class-0 cell of (14, 7) arrives for slot 1, and the victim, one slot
    # behind, matches (14, 7) again in slot 2. Vote 1 must take its class from
    # that waiting decrement, since slot 2 has already taken the status bit.
    copies = [Copy(name) for name in ("copy 0", "victim", "copy 2")]
    for copy in copies:
        copy.count[14][7][1] = 1
        copy.count[15][7][0] = 5
    for slot in range(6):
        if slot == 1:
            for copy in copies:
                copy.add_request(14, 7, 0)
        entries = []
        for index, copy in enumerate(copies):
            forced = {7: 15} if index == 1 and slot == 0 else None
            entries.append([m and m.input for m in copy.run_slot(forced)])
        if slot == 2:
            assert entries[1][7] == 14 and entries[0][7] == 15
        for index, copy in enumerate(copies):
            others = [entries[k] for k in range(3) if k != index]
            copy.pending = copy.vote(others[0], others[1])
    assert copies[1].count == copies[0].count


# card

def slot_of_requests(scenario, requests, spacing=23):
    for k in range(spacing):
        data = requests[k] if k < len(requests) else None
        scenario.cycle(1 if data is not None else 0, data or 0, 1 if k == spacing - 1 else 0)


def test_overrun_at_22_legal_at_23_and_start_after_mark_k_plus_2():
    scenario = Scenario("unit")
    scenario.idle_until(2600.0)
    for _ in range(3):
        slot_of_requests(scenario, [request_word(1, 2, 3)])
    slot_of_requests(scenario, [request_word(1, 2, 3)], spacing=22)
    slot_of_requests(scenario, [request_word(1, 2, 3)], spacing=23)
    card = Card(scenario).run()
    legal = [mark["legal"] for mark in card.marks]
    assert legal == [True, True, True, False, True]
    assert card.dut.counters["OVERRUNS"].low == 1
    assert card.dut.counters["DROPPED"].low == 3
    assert card.dut.start_slot == 0


def test_class_range_errors_are_dropped_and_parity_checked_first():
    scenario = Scenario("unit")
    scenario.idle_until(2600.0)
    requests = [request_word(1, 2, NCLASS), request_word(1, 2, 7), request_word(1, 2, 7) ^ 1,
                request_word(1, 2, NCLASS - 1)]
    slot_of_requests(scenario, requests)
    card = Card(scenario).run()
    assert card.dut.counters["CLASS_ERRORS"].low == 2
    assert card.dut.counters["PARITY_ERRORS"].low == 1
    assert card.dut.counters["DROPPED"].low == 1


def test_peer_frames_land_in_the_vote_window_at_every_phase():
    worst = 0.0
    for mark_ns in [capture_ns(k) + 0.37 * k for k in range(8)]:
        for own_phase in (0.0, CLK_NS / 3):
            for own_divider in (0, 1):
                own = copy_timing(mark_ns, own_phase, own_divider)
                worst = max(worst, latency_cycles(mark_ns, own))
                for peer_phase in (0.0, CLK_NS / 2, CLK_NS - 0.1):
                    for late_edges in (2, 3):
                        for peer_divider in (0, 1):
                            peer = copy_timing(mark_ns, peer_phase, peer_divider, late_edges)
                            assert in_window(own, handoff_done(peer, own))
    assert worst <= 64


def test_a_late_frame_misses_the_window():
    own = copy_timing(capture_ns(0), 0.0, 0)
    peer = copy_timing(capture_ns(0), 0.0, 0)
    peer["gnt_start"] += 10 * CLK_NS
    assert not in_window(own, handoff_done(peer, own))


@pytest.mark.parametrize("value", [0, 1, (1 << 24) - 1])
def test_saturation_drops_at_the_maximum(value):
    copy = empty_copy()
    copy.count[0][0][0] = value
    taken = copy.add_request(0, 0, 0)
    assert taken == (value < (1 << 24) - 1)
    assert copy.counters["SATURATED"].low == (0 if taken else 1)


# limits of the repair rules

def run_three(copies, slots, requests=None, before=None):
    """Copies vote every slot with both peers; returns each slot's entries per copy."""
    history = []
    for slot in range(slots):
        if before is not None:
            before(slot, copies)
        for copy in copies:
            for request in (requests(slot) if requests else ()):
                copy.add_request(*request)
        entries = [entries_of(copy.run_slot()) for copy in copies]
        for index, copy in enumerate(copies):
            others = [entries[k] for k in range(3) if k != index]
            copy.pending = copy.vote(others[0], others[1])
        history.append(entries)
    return history


def pointer_trap():
    copies = [Copy(name) for name in ("copy 0", "victim", "copy 2")]
    for copy in copies:
        for source, output, cls in ((0, 0, 1), (0, 2, 0), (1, 2, 0), (2, 0, 0), (2, 2, 0)):
            copy.count[source][output][cls] = 1
    return copies


def steady_requests(slot):
    return [(0, 0, 1), (1, 2, 0)]


def test_a_pointer_that_the_majority_never_moves_keeps_the_copy_losing():
    # The majority matches (1, 2) in the second iteration in every slot, so
    # its class-0 grant pointer of output 2 stays at 0. The victim's reads 2,
    # it grants input 2 first, and each repair sets the pointer to 2 again.
    copies = pointer_trap()
    run_three(copies, 3, steady_requests)
    copies[1].grant_ptr[2][0] = 2
    history = run_three(copies, 20, steady_requests)
    differing = [slot for slot, entries in enumerate(history) if entries[1] != entries[0]]
    assert all(entries[0] == entries[2] for entries in history)
    assert len(differing) >= 9 and differing[-1] >= 18
    assert copies[0].grant_ptr[2][0] == 0 and copies[1].grant_ptr[2][0] == 2


def test_a_soft_reset_of_the_losing_copy_restores_agreement_after_a_drain():
    # As above, then the victim restarts with zero counts and every pointer
    # at 0 while the card drains. In the drain the majority's pointer of
    # output 2 moves to 3, from which it grants input 0 first, as the
    # victim's 0 does, so the same traffic then finds the copies agreeing.
    copies = pointer_trap()
    run_three(copies, 3, steady_requests)
    copies[1].grant_ptr[2][0] = 2
    run_three(copies, 6, steady_requests)
    copies[1].core_reset()
    run_three(copies, 12)
    assert all(value == 0 for copy in copies for row in copy.count for pair in row for value in pair)
    assert copies[0].grant_ptr[2][0] == 3 and copies[1].grant_ptr[2][0] == 0
    for copy in copies:
        for source, output, cls in ((0, 0, 1), (0, 2, 0), (1, 2, 0), (2, 0, 0), (2, 2, 0)):
            copy.add_request(source, output, cls)
    history = run_three(copies, 12, steady_requests)
    assert all(entries[1] == entries[0] for entries in history)


def test_a_higher_class_before_the_vote_moves_the_pointers_of_that_class():
    # The majority serves (6, 12) at class 2 in the first iteration of slot 0
    # while the victim's entry is upset. A class-3 cell of (6, 12) arrives for
    # slot 1, so both serve it there, vote 0 uses that waiting decrement, and
    # the victim moves the class-3 pointers where the majority moved the
    # class-2 ones. Slot 2 then grants output 12 from different pointers.
    copies = [Copy(name) for name in ("copy 0", "victim", "copy 2")]
    for copy in copies:
        copy.count[6][12][2] = 4
        copy.count[9][12][2] = 4
    history = []
    for slot in range(3):
        if slot == 1:
            for copy in copies:
                copy.add_request(6, 12, 3)
        entries = []
        for index, copy in enumerate(copies):
            forced = {12: 9} if index == 1 and slot == 0 else None
            entries.append(entries_of(copy.run_slot(forced)))
        if slot == 1:
            assert copies[0].grant_ptr[12][2] == 7 and copies[1].grant_ptr[12][2] == 0
            assert copies[0].grant_ptr[12][3] == 0 and copies[1].grant_ptr[12][3] == 7
        for index, copy in enumerate(copies):
            others = [entries[k] for k in range(3) if k != index]
            copy.pending = copy.vote(others[0], others[1])
        history.append(entries)
    assert history[0][0][12] == 6 and history[0][1][12] == 9
    assert history[1][0] == history[1][1]
    assert history[2][0][12] == 9 and history[2][1][12] == 6


@pytest.mark.parametrize("upset, moved", [((6, 9), (0, 0)), ((9, 13), (10, 2))])
def test_wrong_outputs_move_output_1_pointers_only_when_two_are_wrong(upset, moved):
    # The interface specification's example: the majority matches (4, 0)
    # first and (9, 1) in the third iteration. With output 0 alone upset (to
    # input 6) output 1 agrees and moves nothing. With output 0 upset to 9
    # and output 1 to 13, vote n takes 9 as free in the majority's first
    # iteration and moves output 1's pointers, which the majority leaves.
    copy = empty_copy()
    copy.count[4][0][1] = 5
    copy.count[9][1][1] = 5
    copy.waiting = [Match(upset[0], 1, True), Match(upset[1], 1, False)] + [None] * 14
    copy.waiting_first = [True, False] + [False] * 14
    majority = [4, 9] + [None] * 14
    vote_of(copy, majority, majority)
    copy.run_slot()
    assert copy.grant_ptr[0][1] == 5 and copy.accept_ptr[4][1] == 1
    assert (copy.grant_ptr[1][1], copy.accept_ptr[9][1]) == moved


def marked_copy():
    """A copy whose slot-1 entry (9, 5) at class 3 was used and marked by vote 0."""
    copy = empty_copy()
    copy.count[9][5][3] = 2
    copy.count[3][5][3] = 2
    copy.waiting = [None] * 5 + [Match(9, 3, True)] + [None] * 10
    copy.waiting_first = [False] * 5 + [True] + [False] * 10
    copy.waiting[5].marked = True
    return copy


def test_a_marked_entry_whose_vote_differs_is_undone_once():
    copy = marked_copy()
    vote_of(copy, [None] * 5 + [3] + [None] * 10, [None] * 5 + [3] + [None] * 10)
    copy.apply_vote(copy.pending, None)
    assert copy.count[9][5][3] == 3 and copy.count[3][5][3] == 1


def test_a_marked_entry_that_agrees_moves_its_pointers_without_a_class():
    # Its undo leaves no class above zero, so it gets no decrement, and the
    # pointers still move at its own class.
    copy = marked_copy()
    copy.count[9][5][3] = -1
    vote_of(copy, [None] * 5 + [9] + [None] * 10, [None] * 5 + [9] + [None] * 10)
    copy.apply_vote(copy.pending, None)
    assert copy.count[9][5][3] == 0
    assert copy.grant_ptr[5][3] == 10 and copy.accept_ptr[9][3] == 6
