#!/usr/bin/env python3
"""Reachable issue states of one bank under writing traffic, for the bank-load rule.

Every request writes and goes to a set of its own. Requests arrive in any pattern that
req_ready allows, and each is classed by the no-contention rule when it is transferred. The
search walks every reachable state and stops at the first request that the rule calls
uncontended and the bank does not issue in its own cycle. The issue choice follows the
microarchitecture's order table: forced write, old write, queue head, buffered write, with
a new request first unless three came in a row and old work is ready. Room is counted over
stages 1 to 4, the E5 response register and the bank's response queue, where a late
response waits for a cycle without an on-schedule response.
"""
import sys
from collections import deque

OLD_WAIT_LIMIT = 16
WRITE_BUFFER_DEPTH = 3
NEW_STREAK_LIMIT = 3
RESPONSE_ROOM = 6
LATE_ROOM = 1
QUEUE_ROOM = 2


def step(state, arrive, rule):
    (stages, e5, waiting, buffered, queue, head_waited, write_waited, streak, load, recent,
     contended, late_issues, ready) = state
    if arrive and not ready:
        return None

    # Load of the bank with this cycle's request, and the rule's verdict on it
    load_now = max(0, load - 1) + 2 * arrive
    met = arrive and rule(load_now, recent, contended, late_issues, queue)

    # Room, from the operations in flight (0 none, 1 on schedule, 2 late) and the late
    # responses waiting in the response queue
    in_flight = sum(op != 0 for op in stages) + (e5 != 0) + waiting
    late = sum(op == 2 for op in stages) + (e5 == 2) + waiting
    response_room = in_flight < RESPONSE_ROOM
    old_room = response_room and late <= LATE_ROOM

    # Issue choice
    head_old = head_waited == OLD_WAIT_LIMIT
    write_old = write_waited == OLD_WAIT_LIMIT
    force = buffered == WRITE_BUFFER_DEPTH and stages[3] != 0
    head_ok = bool(queue) and (in_flight <= LATE_ROOM or (head_old and old_room))
    old_first = streak == NEW_STREAK_LIMIT
    pick_new = arrive and response_room and not (force or (old_first and (head_ok or write_old)))
    if arrive and met and not pick_new:
        return "late", None
    if pick_new:
        issued = "new"
    elif force or write_old:
        issued = "write"
    elif head_ok:
        issued = "head"
    elif buffered:
        issued = "write"
    else:
        issued = None

    # Counts
    if pick_new:
        streak = min(streak + 1, NEW_STREAK_LIMIT)
    elif not force:
        streak = 0
    head_waited = 0 if not queue or issued == "head" else min(head_waited + 1, OLD_WAIT_LIMIT)
    write_waited = 0 if not buffered or issued == "write" else min(write_waited + 1, OLD_WAIT_LIMIT)

    # Response queue: an on-schedule response at E5 takes the port slot, else a waiting one
    popped = waiting > 0 and e5 != 1
    waiting += (e5 == 2) - popped

    # Bank queue, write buffer and pipeline
    next_queue = list(queue)
    if issued == "head":
        next_queue.pop(0)
    if issued == "write":
        buffered -= 1
    if arrive and not pick_new:
        next_queue.append(met)
    next_ready = len(queue) + arrive <= QUEUE_ROOM
    if stages[3]:
        buffered += 1
    lookup = 1 if issued == "new" else 2 if issued == "head" else 0
    next_state = ((lookup,) + stages[:3], stages[3], waiting, buffered, tuple(next_queue),
                  head_waited, write_waited, streak, min(load_now, rule.load_max),
                  ((recent << 1) | arrive) & 0xF, ((contended << 1) | (arrive and not met)) & 0xFF,
                  ((late_issues << 1) | (issued == "head")) & 0x7F, next_ready)
    return "ok", next_state


def make_rule(limit, load_max=7, four_cycles=True, overdue=True):
    def rule(load_now, recent, contended, late_issues, queue):
        if load_now > limit or contended:
            return False
        if four_cycles and bin(recent).count("1") > 2:
            return False
        # A request of the bank issued late, or still queued, is unanswered past its 7 cycles
        if overdue and (late_issues or queue):
            return False
        return True
    rule.load_max = load_max
    return rule


def search(rule):
    start = ((0,) * 4, 0, 0, 0, (), 0, 0, 0, 0, 0, 0, 0, True)
    parent = {start: None}
    frontier = deque([start])
    while frontier:
        state = frontier.popleft()
        for arrive in (0, 1):
            result = step(state, arrive, rule)
            if result is None:
                continue
            verdict, next_state = result
            if verdict == "late":
                pattern = [arrive]
                while parent[state] is not None:
                    state, bit = parent[state]
                    pattern.append(bit)
                return "".join(map(str, reversed(pattern))), len(parent)
            if next_state not in parent:
                parent[next_state] = (state, arrive)
                frontier.append(next_state)
    return None, len(parent)


if __name__ == "__main__":
    cases = [
        ("load at most 4", make_rule(4)),
        ("load at most 5", make_rule(5)),
        ("load at most 4, without the four-cycle condition", make_rule(4, four_cycles=False)),
        ("load at most 4, without the overdue condition", make_rule(4, overdue=False)),
        ("four-cycle condition alone", make_rule(99, load_max=99)),
    ]
    failed = False
    for name, rule in cases:
        pattern, states = search(rule)
        if pattern is None:
            print(f"{name}: no uncontended request is late ({states} states)")
        else:
            print(f"{name}: late request at the end of {pattern} ({states} states)")
        failed |= name == "load at most 4" and pattern is not None
    sys.exit(1 if failed else 0)
