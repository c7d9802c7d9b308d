#!/usr/bin/env python3
# slack of beat (n+2, 3) against the first grant of pair n+2 at K = 4, for three room schemes

PAIR_ENTRIES = 8
NEEDED = 29

# pair n issues first in cycle 0, and the last chain slot releases its entries every 4 cycles
RELEASES = {3, 7, 11, 15, 19, 23, 27, 31}


def refill(scheme, stream, cycles=60):
    # the registered pair and queue rooms come with a fifth queue entry
    queue_entries = 5 if scheme == "two rooms, registered" else 4
    pair_room = queue_room = 0
    pair_history = [0, 0]
    queue_history = [0, 0]
    pair_register = queue_register = 0
    presented = None
    input_register = None
    used = PAIR_ENTRIES
    queued = []
    head = 0
    written = {}

    for cycle in range(cycles):
        released = int(cycle in RELEASES)
        popped = int(bool(queued) and cycle - queued[0] >= 1)
        free = PAIR_ENTRIES - used
        pair_in = int(input_register is not None and input_register[0] == "pair")
        queue_in = int(input_register is not None and input_register[0] == "side")

        # rooms for the next cycle
        if scheme == "one room, unregistered":
            in_flight = pair_room + pair_history[0] + 1
            next_pair = int(in_flight + pair_in <= free and in_flight + queue_in + len(queued) <= queue_entries)
            next_queue = next_pair
        elif scheme == "one room, registered":
            in_flight = pair_room + pair_history[0] + pair_history[1] + 1
            next_pair = int(in_flight + pair_in <= free + released
                            and in_flight + queue_in + len(queued) <= queue_entries + popped)
            next_queue = next_pair
        else:
            pair_flight = pair_room + pair_history[0] + pair_history[1] + 1
            queue_flight = queue_room + queue_history[0] + queue_history[1] + 1
            next_pair = int(pair_flight + pair_in <= free + released)
            next_queue = int(queue_flight + queue_in + len(queued) <= queue_entries + popped)

        # the distributor presents the head against the room of its kind
        if scheme == "one room, unregistered":
            rooms = {"pair": pair_room, "side": pair_room}
        else:
            rooms = {"pair": pair_register, "side": queue_register}
        next_presented = None
        if head < len(stream) and rooms[stream[head][0]]:
            next_presented = stream[head]
            head += 1

        # end of the cycle
        if pair_in:
            used += 1
            written[input_register] = cycle
            if used > PAIR_ENTRIES:
                raise SystemExit(f"{scheme}: pair buffer overflow in cycle {cycle}")
        if queue_in:
            queued.append(cycle)
            if len(queued) > queue_entries:
                raise SystemExit(f"{scheme}: queue overflow in cycle {cycle}")
        if popped:
            queued.pop(0)
        if released:
            used -= 1
        pair_history = [pair_room, pair_history[0]]
        queue_history = [queue_room, queue_history[0]]
        pair_register, queue_register = pair_room, queue_room
        pair_room, queue_room = next_pair, next_queue
        input_register = presented
        presented = next_presented

    return NEEDED - (written[("pair", 3)] + 1)


def stream_of(side_beats, spread):
    beats = []
    for token in range(4):
        if spread and token > 0 or not spread and token == 3:
            beats += [("side", token, index) for index in range(side_beats)]
        beats.append(("pair", token))
    return beats


schemes = ["one room, unregistered", "one room, registered", "two rooms, registered"]
print(f"{'request and column beats a gap':36s}" + "".join(f"{scheme:>26s}" for scheme in schemes))
for side_beats, spread, label in [(0, False, "none"), (1, False, "1, ahead of beat (n+2, 3)"),
                                  (2, False, "2, ahead of beat (n+2, 3)"), (3, False, "3, ahead of beat (n+2, 3)"),
                                  (2, True, "2, in every gap of pair n+2"), (3, True, "3, in every gap of pair n+2")]:
    stream = stream_of(side_beats, spread)
    print(f"{label:36s}" + "".join(f"{refill(scheme, stream):26d}" for scheme in schemes))
