#!/usr/bin/env python3
"""Queue bound of the scheduler, cycle by cycle"""

import argparse
import itertools
import sys

# SDRAM cycles at the default timing (Timing, Scheduler cost)
BANK_TIME = {"R": 12, "W": 13}
T_RFC = 7
FRAME = 12

# The first write can start two cycles after its data frame is checked, and
# the next burst's last access arrives seven frames after that data frame.
DATA_START = 2
NEXT_BURST_LAST = 7 * FRAME


def last_activate(kinds, ranks, banks, due, refresh_rank, cas_latency, long_return, passing):
    """ACTIVATE cycles of one burst, from the first write's earliest start"""
    read_to_write = 8 + cas_latency + 1 + long_return
    queue = list(range(len(kinds)))
    rank_free = [-1000, -1000]
    refresh_end = [-1000, -1000]
    refreshed = False
    last_time = -1000
    last_kind = None
    ready = {}
    pushed = {}
    writes = 0

    # pushes two per frame from four frames before the first data frame,
    # write data one frame apart in command order
    for index, kind in enumerate(kinds):
        pushed[index] = FRAME * (index // 2) - 4 * FRAME
        if kind == "W":
            ready[index] = FRAME * writes
            writes += 1
        else:
            ready[index] = pushed[index]

    def due_now(time):
        return not refreshed and time >= due

    def issuable(index, time):
        if pushed[index] > time or ready[index] > time or refresh_end[ranks[index]] > time:
            return False
        if due_now(time) and ranks[index] == refresh_rank:
            return False
        gap = read_to_write if (last_kind == "R" and kinds[index] == "W") else 8
        return time >= last_time + gap

    activates = {}
    time = -4 * FRAME
    while queue and time < 400:
        # refresh once the rank's banks are free
        if due_now(time) and rank_free[refresh_rank] <= time:
            refreshed = True
            refresh_end[refresh_rank] = time + T_RFC
            time += 1
            continue

        # head, or the second entry by the two bypass rules
        candidate = queue[0]
        if len(queue) > 1 and pushed[queue[1]] <= time:
            head, second = queue[0], queue[1]
            held = due_now(time) or refresh_end[refresh_rank] > time
            if ranks[head] == refresh_rank and held and ranks[second] != ranks[head]:
                candidate = second
            elif (passing and kinds[head] == "W" and ready[head] > time and kinds[second] == "R"
                  and (ranks[second], banks[second]) != (ranks[head], banks[head])):
                candidate = second
        if issuable(candidate, time):
            queue.remove(candidate)
            activates[candidate] = time
            last_time = time
            last_kind = kinds[candidate]
            rank_free[ranks[candidate]] = max(rank_free[ranks[candidate]], time + BANK_TIME[kinds[candidate]])
        time += 1
    return max(activates.values()), activates


def worst_case(cas_latency, long_return, passing):
    """Latest last ACTIVATE over every burst and refresh time"""
    worst = (-1, None)
    for orders in itertools.product(("WR", "RW"), repeat=4):
        kinds = list("".join(orders))
        for rank_one in itertools.combinations(range(8), 4):
            ranks = [1 if index in rank_one else 0 for index in range(8)]
            banks = []
            used = [0, 0]
            for rank in ranks:
                banks.append(used[rank])
                used[rank] += 1
            for refresh_rank in (0, 1):
                for due in range(-30, 100):
                    last, _ = last_activate(kinds, ranks, banks, due, refresh_rank, cas_latency,
                                            long_return, passing)
                    if last > worst[0]:
                        worst = (last, ("".join(kinds), ranks, refresh_rank, due))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-passing", action="store_true", help="the scheduler of release 1.3")
    args = parser.parse_args()
    status = 0
    for cas_latency, long_return in ((2, 0), (2, 1), (3, 0), (3, 1)):
        last, case = worst_case(cas_latency, long_return, not args.no_passing)
        margin = NEXT_BURST_LAST - (DATA_START + last)
        verdict = "pass" if margin > 0 else "FAIL"
        if margin <= 0:
            status = 1
        print(f"CL {cas_latency}, {'long' if long_return else 'short'} round trip: last ACTIVATE "
              f"{DATA_START + last} cycles after the data frame, next burst's last access at "
              f"{NEXT_BURST_LAST}, margin {margin}: {verdict} (orders {case[0]}, ranks "
              f"{''.join(map(str, case[1]))}, refresh of rank {case[2]} due at {case[3]})", flush=True)
    sys.exit(status)


if __name__ == "__main__":
    main()
