#!/usr/bin/env python3
# Readout frames against the model

import argparse
import collections
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
from otf import readout, stimulus  # noqa: E402

FIRST_EVENT_NUMBER = 1
FIRST_IDENTIFICATION = 0
RULE_FIFO_WORDS = 90
PROGRESS = 100
SHOWN = 20
REGISTER = re.compile(r"^top: readout (\w+) = (\d+)")
CROSSING_MHZ = 40.0
RULES = ((1, 3), (2, 25), (3, 100), (4, 240))
RATED_KHZ = 100.0


class Failures:
    def __init__(self):
        self.count = 0

    def __call__(self, message):
        self.count += 1
        if self.count <= SHOWN:
            print(f"check-readout: ERROR {message}", flush=True)


def field_name(offset):
    # Name the payload field at a byte offset of an event
    if offset < 8:
        return "header"
    if offset < 56:
        layer, stub = divmod((offset - 8) // 2, 2)
        return f"stub {stub} of layer {layer}"
    if offset < 68:
        return f"candidate {(offset - 56) // 4}"
    slot, rest = divmod(offset - 68, 12)
    return f"candidate {rest // 4} of window crossing {readout.WINDOW[slot]:+d}"


def case_setting(folder, key):
    for line in (pathlib.Path(folder) / "case.txt").read_text().splitlines():
        name, _, value = line.partition("=")
        if name.strip() == key:
            return int(value)
    raise ValueError(f"{folder}/case.txt has no {key}")


def read_accepts(path, run, fail):
    # Lines of crossing index, BX and the phase of the pattern
    accepts = []
    phases = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if (len(fields) != 3 or not all(field.isdigit() for field in fields[:2])
                or fields[2] not in ("rule", "burst", "overload")):
            fail(f"{path} line {number} does not parse: {line!r}")
            continue
        index, bx = int(fields[0]), int(fields[1])
        phases.append(fields[2])
        if bx != run.bx_of(index):
            fail(f"{path} line {number}: crossing {index} has BX {run.bx_of(index)} in the case, the log says {bx}")
        if accepts and index <= accepts[-1]:
            fail(f"{path} line {number}: crossing {index} does not follow {accepts[-1]}")
        accepts.append(index)
    return accepts, phases


def read_frames(path, fail):
    frames = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not re.fullmatch(r"([0-9a-fA-F]{2})+", text):
            fail(f"{path} line {number} is not a frame: {text[:60]!r}")
            frames.append(None)
            continue
        frames.append(bytes.fromhex(text))
    return frames


def read_registers(path):
    values = {}
    if path:
        for line in pathlib.Path(path).read_text().splitlines():
            match = REGISTER.match(line)
            if match:
                values[match[1]] = int(match[2])
    return values


def busiest(accepts, window):
    # Most accepts in any run of window crossings
    most, first = 0, 0
    for last in range(len(accepts)):
        while accepts[last] - accepts[first] >= window:
            first += 1
        most = max(most, last - first + 1)
    return most


def check_coverage(args, accepts, fail):
    # Accepts over the data crossings of a long case
    lead = args.lead_orbits * readout.ORBIT
    data_start = lead + case_setting(args.case, "data_first")
    data_end = data_start + case_setting(args.case, "data_crossings")
    if not accepts:
        return
    taken = [accept - readout.ACCEPT_DELAY for accept in accepts]
    print(f"check-readout: accepted crossings {taken[0]} to {taken[-1]}, data crossings {data_start} to {data_end - 1}",
          flush=True)
    if taken[0] > data_start + RULES[-1][1] or taken[-1] < data_end - RULES[-1][1]:
        fail(f"accepts from crossing {taken[0]} to {taken[-1]} leave data crossings before {data_start + RULES[-1][1]} "
             f"or after {data_end - RULES[-1][1]} without accepts")


def check_rates(args, accepts, good, registers, fail):
    # Accepts at the rule limit, every one shipped
    if not accepts:
        return

    # Count the mean over whole periods of the longest rule
    longest = RULES[-1][1]
    periods = (accepts[-1] - accepts[0]) // longest + 1
    rate = len(accepts) / (periods * longest) * CROSSING_MHZ * 1000.0
    limit = RULES[-1][0] / longest * CROSSING_MHZ * 1000.0
    most = [busiest(accepts, window) for _, window in RULES]
    print(f"check-readout: {len(accepts)} accepts in {periods * longest} crossings, {rate:.1f} kHz on average "
          f"(rule limit {limit:.1f} kHz, rated {RATED_KHZ:.0f} kHz), at most "
          + ", ".join(f"{count} in {window}" for count, (_, window) in zip(most, RULES)), flush=True)
    for count, (allowed, window) in zip(most, RULES):
        if count > allowed:
            fail(f"{count} accepts in {window} crossings break the trigger rule of {allowed}")
    if rate < RATED_KHZ or rate < 0.99 * limit:
        fail(f"accepts at {rate:.1f} kHz, not at the rule limit of {limit:.1f} kHz")

    # Every accept must give its event
    dropped = registers.get("EVENTS_DROPPED")
    print(f"check-readout: {good} of {len(accepts)} accepts gave an event equal to the model, "
          f"EVENTS_DROPPED {dropped}", flush=True)
    if dropped != 0 or good != len(accepts):
        fail(f"{len(accepts) - good} accepts without an equal event, EVENTS_DROPPED reads {dropped}")


def check_burst(accepts, fail):
    # Every rule at its limit and none broken, the mean at the rule limit
    if not accepts:
        return
    longest = RULES[-1][1]
    most = [busiest(accepts, window) for _, window in RULES]
    periods = (accepts[-1] - accepts[0] + 1) // longest
    whole = sum(1 for accept in accepts if accept < accepts[0] + periods * longest)
    rate = whole / (periods * longest) * CROSSING_MHZ * 1000.0 if periods else 0.0
    limit = RULES[-1][0] / longest * CROSSING_MHZ * 1000.0
    offsets = sorted({(accept - accepts[0]) % longest for accept in accepts})
    print(f"check-readout: burst of {len(accepts)} accepts at crossings "
          + (", ".join(str(offset) for offset in offsets) if len(offsets) <= 8 else f"{len(offsets)} different")
          + f" of every {longest}, {whole} in {periods} whole periods, {rate:.1f} kHz on average "
          f"(rule limit {limit:.1f} kHz), at most "
          + ", ".join(f"{count} in {window}" for count, (_, window) in zip(most, RULES)), flush=True)
    for count, (allowed, window) in zip(most, RULES):
        if count > allowed:
            fail(f"{count} accepts in {window} crossings break the trigger rule of {allowed}")
        elif count < allowed:
            fail(f"at most {count} accepts fall in {window} crossings, so the burst never reaches the trigger rule "
                 f"of {allowed} in {window}")
    if not periods or whole != RULES[-1][0] * periods:
        fail(f"{whole} accepts in {periods} whole periods of {longest} crossings, {rate:.1f} kHz, "
             f"not at the rule limit of {limit:.1f} kHz")


def check_shipped(accepts, received, dropped, good, registers, first_number, fail):
    # Every accept shipped as its event or counted, and none dropped at the rules
    counted = registers.get("EVENTS_DROPPED")
    print(f"check-readout: {good} of {len(accepts)} accepts shipped as events equal to the model, "
          f"{len(dropped)} without an event, EVENTS_DROPPED {counted}", flush=True)
    if counted is None:
        fail("the log gives no EVENTS_DROPPED, so accepts without an event cannot be counted")
    elif counted < len(dropped):
        fail(f"{len(dropped) - counted} accepts were neither shipped nor counted in EVENTS_DROPPED: "
             f"{len(dropped)} without an event, EVENTS_DROPPED reads {counted}")
    elif counted > len(dropped):
        fail(f"EVENTS_DROPPED reads {counted}, but {len(dropped)} accepts are without an event")
    if len(received) - good > 0:
        fail(f"{len(received) - good} events arrived unequal to the model")

    # The specification sizes the readout so that no accept within the rules is dropped
    if dropped:
        fail(f"{len(dropped)} accepts dropped under the trigger rules, where the readout sizing allows none")
    for position in sorted(dropped)[:SHOWN]:
        accept = accepts[position]
        print(f"check-readout: accept of event {position + first_number} dropped, crossing "
              f"{accept - readout.ACCEPT_DELAY}, {(accept - accepts[0]) % RULES[-1][1]} crossings into its period, "
              f"{accept - accepts[position - 1] if position else 0} crossings after the accept before", flush=True)


def compare(got, want, label, fail):
    # Compare one frame and name what differs
    if got == want:
        return True
    fields, faults = readout.parse_frame(got)
    for fault in faults:
        fail(f"{label}: {fault}")
    if fields is None:
        return False
    payload = fields["payload"]
    expected = want[42:-4]
    if fields["identification"] != int.from_bytes(want[18:20], "big"):
        fail(f"{label}: IPv4 identification {fields['identification']}, expected {int.from_bytes(want[18:20], 'big')}")
    if len(payload) != len(expected):
        fail(f"{label}: payload of {len(payload)} bytes, expected {len(expected)}")
        return False
    wrong = [offset for offset in range(len(payload)) if payload[offset] != expected[offset]]
    if wrong and len(expected) == readout.EVENT_BYTES:
        names = []
        for offset in wrong:
            if field_name(offset) not in names:
                names.append(field_name(offset))
        fail(f"{label}: payload differs in {len(wrong)} bytes ({', '.join(names[:6])}), "
             f"first at byte {wrong[0]}: {payload[wrong[0]]:02x}, expected {expected[wrong[0]]:02x}")
        if wrong[0] < 8:
            fail(f"{label}: header {payload[:8].hex()}, expected {expected[:8].hex()}")
    elif wrong:
        fail(f"{label}: payload {payload.hex()}, expected {expected.hex()}")
    elif not faults and got != want:
        fail(f"{label}: frame differs outside the payload")
    return False


# Event builder timing in engine cycles, from the specification's "Sizing
# under the trigger rules": an accept seen in cycle S meets the queue at the
# end of S + 3, an idle builder decides in the cycle after it sees the queue,
# and an event takes steps 0 to 32 after its decision, its header taking the
# drop flag in step 17
CYCLES_PER_CROSSING = 3
QUEUE_DEPTH = 4
VERDICT_CYCLES = 3
LAST_STEP = 32
DESCRIPTOR_STEP = 17


def received_events(frames, accepts, first_number, fail):
    # Accept positions of the events that arrived, and of those with flag [1]
    received = []
    flagged = set()
    for position, frame in enumerate(frames):
        if frame is None:
            continue
        fields, faults = readout.parse_frame(frame)
        if fields is None or "number" not in fields:
            fail(f"frame {position} carries no event")
            continue
        received.append((fields["number"] - first_number) % (1 << readout.EVENT_NUMBER_BITS))
        if fields["flags"] & readout.FLAG_DROPPED:
            flagged.add(received[-1])
    for before, after in zip(received, received[1:]):
        if after <= before:
            fail(f"event {after} follows event {before}")
    if received and received[-1] >= len(accepts):
        fail(f"event {received[-1]} was sent, but only {len(accepts)} accepts were driven")
    return received, flagged


def schedule(accepts, dropped):
    """Run the builder's timing over the accepts, with the given accepts dropped.

    Returns a map from each dropped position to the position of the event that
    must carry its flag [1] (None when no event follows), and the positions
    that found the queue full.
    """
    verdicts = {CYCLES_PER_CROSSING * accept + VERDICT_CYCLES: position for position, accept in enumerate(accepts)}
    queue = collections.deque()
    state, step, active = "idle", 0, None
    drops, headers, full = [], [], set()
    cycle = min(verdicts, default=0)
    last = max(verdicts, default=0)
    while cycle <= last or queue or state != "idle":
        popping = state == "decide"
        pushed = None
        if cycle in verdicts:
            position = verdicts[cycle]
            if len(queue) < QUEUE_DEPTH or popping:
                pushed = position
            else:
                full.add(position)
                drops.append((cycle, position))
        if state == "idle":
            following = "decide" if queue else "idle"
        elif state == "decide":
            head = queue.popleft()
            if head in dropped:
                drops.append((cycle, head))
                following = "idle"
            else:
                active, step, following = head, 0, "event"
        else:
            if step == DESCRIPTOR_STEP:
                headers.append((cycle, active))
            following = "idle" if step == LAST_STEP else "event"
            step += 1
        if pushed is not None:
            queue.append(pushed)
        state = following
        cycle += 1

    # A drop sets the flag at the end of its cycle, and a header takes it in
    # a later cycle
    owner = {}
    for drop_cycle, position in drops:
        owner[position] = next((event for header_cycle, event in headers if header_cycle > drop_cycle), None)
    return owner, full


def check_drop_flags(received, flagged, dropped, accepts, first_number, fail):
    # Flag [1] goes to the first event whose header is formed after the drop
    owner, full = schedule(accepts, dropped)
    for position in sorted(full - dropped):
        fail(f"the accept of event {position + first_number} found the queue of {QUEUE_DEPTH} full, "
             f"but its event arrived")
    due = {event for event in owner.values() if event is not None}
    for drop in sorted(dropped):
        event = owner.get(drop)
        if event is not None and event in received and event not in flagged:
            fail(f"the drop of event {drop + first_number} belongs on event {event + first_number}, "
                 f"which arrived without flag [1]")
    for event in sorted(flagged - due):
        fail(f"event {event + first_number} has flag [1], but no drop came since the header before it was formed")
    return due


def check(args):
    fail = Failures()
    print(f"check-readout: case {args.case}, {args.lead_orbits} orbits ahead, mode {args.mode}", flush=True)
    run = readout.run_from_case(args.case, args.lead_orbits)
    accepts, phases = read_accepts(args.accepts, run, fail)
    frames = read_frames(args.frames, fail)
    registers = read_registers(args.log)
    print(f"check-readout: {len(accepts)} accepts, {len(frames)} frames received", flush=True)
    if not accepts:
        fail("no accept was driven")

    # Take the drops from the event numbers in overload and burst, expect none at the rule
    dropped = set()
    due = set()
    received = []
    if args.mode in ("overload", "burst"):
        received, flagged = received_events(frames, accepts, args.first_number, fail)
        dropped = set(range(len(accepts))) - set(received)
        print(f"check-readout: {len(dropped)} of {len(accepts)} accepts dropped, "
              f"{len(flagged)} events with flag [1]", flush=True)
        due = check_drop_flags(received, flagged, dropped, accepts, args.first_number, fail)
    if args.mode == "overload":
        if not dropped:
            fail("no event was dropped, so the overload never filled the readout")
        if 0 in dropped:
            fail("the first accept was dropped although the readout was empty")
        late = [position for position in sorted(dropped) if phases[position] == "rule"]
        if late:
            fail(f"{len(late)} accepts at the rule after the overload were dropped, the first in crossing {accepts[late[0]]}")
        if "rule" not in phases:
            fail("no accept at the rule followed the overload")
    records = readout.events(run, accepts, dropped=dropped, first_number=args.first_number, flagged=due)

    # Pair received frames with the model's records by event number
    good = 0
    next_record = 0
    identification = args.first_identification
    for position, frame in enumerate(frames):
        if frame is None:
            continue
        fields, faults = readout.parse_frame(frame)
        if fields is None:
            fail(f"frame {position}: {faults[0]}")
            continue
        if fields["identification"] != identification % 65536:
            fail(f"frame {position} has IPv4 identification {fields['identification']}, "
                 f"expected {identification % 65536}")
        identification = fields["identification"] + 1
        number = fields.get("number") if len(fields["payload"]) == readout.EVENT_BYTES else None

        # Report the records that this frame skips
        skipped = next_record
        while (number is not None and next_record < len(records)
               and records[next_record].kind == "event" and records[next_record].number != number
               and any(record.number == number for record in records[next_record:])):
            next_record += 1
        for record in records[skipped:next_record]:
            fail(f"event {record.number} (accept in crossing {record.accept}, BX {run.bx_of(record.crossing)}) "
                 f"is missing before frame {position}")
        if next_record >= len(records):
            fail(f"frame {position} is extra, the model sends {len(records)} frames")
            continue
        record = records[next_record]
        if record.kind == "event" and number != record.number:
            fail(f"frame {position} carries event {number}, which is extra or out of order, "
                 f"the model expects event {record.number}")
            continue
        next_record += 1

        # Compare the frame as the model builds it with the received identification
        label = (f"frame {position} (event {record.number}, accept in crossing {record.accept}, "
                 f"BX {run.bx_of(record.crossing)})" if record.kind == "event" else f"frame {position} (gap record)")
        if compare(frame, readout.udp_frame(record.payload, fields["identification"]), label, fail):
            good += 1
        if (position + 1) % PROGRESS == 0:
            print(f"check-readout: {position + 1} frames compared, {good} equal", flush=True)
    for record in records[next_record:]:
        fail(f"event {record.number} (accept in crossing {record.accept}, BX {run.bx_of(record.crossing)}) is missing at the end")

    # Compare the readout counters that the testbench logged
    flagged_count = sum(1 for record in records if record.flags & readout.FLAG_DROPPED)
    events_sent = sum(1 for record in records if record.kind == "event")
    wanted = {"FRAMES_SENT": len(frames), "ACCEPT_COUNT": len(accepts) % (1 << readout.EVENT_NUMBER_BITS),
              "EVENTS_SENT": events_sent, "GAP_RECORDS_SENT": 0, "EVENTS_WRITTEN": events_sent,
              "EVENTS_DROPPED": len(dropped), "ACCEPTS_UNSERVED": 0}
    if args.log:
        missing = sorted((set(wanted) | {"FIFO_LEVEL", "AGE_MAX"}) - set(registers))
        if missing:
            fail(f"{args.log} lacks the readout register lines {missing}")
    for name, value in wanted.items():
        if name in registers and registers[name] != value:
            fail(f"register {name} reads {registers[name]}, expected {value}")
    if "FIFO_LEVEL" in registers:
        level, highest = registers["FIFO_LEVEL"] & 0x7FF, registers["FIFO_LEVEL"] >> 16 & 0x7FF
        print(f"check-readout: FIFO level {level} words at the end, {highest} at most", flush=True)
        if level:
            fail(f"the FIFO still holds {level} words after the readout fell quiet")
        if args.mode in ("rule", "burst") and highest > RULE_FIFO_WORDS:
            fail(f"the FIFO held {highest} words at the rule limit, more than three events ({RULE_FIFO_WORDS})")
    if "AGE_MAX" in registers:
        age = registers["AGE_MAX"] & 0xFFFF
        limit = 509 - case_setting(args.case, "d")
        print(f"check-readout: oldest crossing tested {age} crossings behind the newest", flush=True)
        if args.mode in ("rule", "burst") and age > limit:
            fail(f"an event started {age} crossings behind the newest crossing, the rule limit allows {limit}")

    if args.rates:
        check_coverage(args, accepts, fail)
    if args.rates and args.mode == "rule":
        check_rates(args, accepts, good, registers, fail)
    if args.mode == "burst":
        check_burst(accepts, fail)
        check_shipped(accepts, received, dropped, good, registers, args.first_number, fail)

    with_data = sum(1 for record in records if any(record.payload[8:]))
    print(f"check-readout: {good} of {len(records)} frames equal, {with_data} with stubs or candidates, "
          f"{len(dropped)} drops flagged in {flagged_count} events", flush=True)
    if fail.count:
        print(f"check-readout: FAIL, {fail.count} errors")
        return 1
    print(f"check-readout: PASS {args.mode}, {len(records)} frames")
    return 0


def write_frames(args):
    # Frames of the model for a logged accept list, as the receiver writes them
    fail = Failures()
    run = readout.run_from_case(args.case, args.lead_orbits)
    accepts, _ = read_accepts(args.accepts, run, fail)
    if fail.count:
        return 1
    dropped = set()
    for part in filter(None, args.drop.split(",")):
        first, _, last = part.partition("-")
        dropped.update(range(int(first), int(last or first) + 1))
    if args.drops_from:
        received, _ = received_events(read_frames(args.drops_from, fail), accepts, args.first_number, fail)
        dropped |= set(range(len(accepts))) - set(received)
    owner, full = schedule(accepts, dropped)
    if full - dropped:
        print(f"check-readout: the drops leave {len(full - dropped)} accepts that find the queue full")
        return 1
    due = {event for event in owner.values() if event is not None}
    records = readout.events(run, accepts, dropped=dropped, first_number=args.first_number, flagged=due)
    frames = readout.frames(records, args.first_identification)
    pathlib.Path(args.out).write_text("".join(frame.hex() + "\n" for frame in frames))
    print(f"check-readout: {len(frames)} model frames written to {args.out}")
    return 0


def doctor(args):
    # Plant one fault in a copy of a frames file
    lines = pathlib.Path(args.frames).read_text().splitlines()
    if len(lines) < 3:
        print(f"check-readout: {args.frames} has {len(lines)} frames, too few to doctor")
        return 1
    target = len(lines) // 2
    frame = bytearray(bytes.fromhex(lines[target]))
    if args.fault == "payload":
        frame[42 + 9] ^= 0x01
        frame[-4:] = readout.fcs(bytes(frame[:-4]))
        lines[target] = frame.hex()
    elif args.fault == "fcs":
        frame[-1] ^= 0x80
        lines[target] = frame.hex()
    elif args.fault == "missing":
        del lines[target]
    elif args.fault == "extra":
        lines.insert(target, lines[target])
    elif args.fault == "garbage":
        lines[target] = lines[target][:-3]
    elif args.fault in ("flag", "moved"):
        # Clear the last flag [1], or move the first one to the event before,
        # which a check that allows the flag near its drop would let pass
        flagged = [position for position, line in enumerate(lines) if bytes.fromhex(line)[42 + 5] & 0x20]
        if args.fault == "moved":
            flagged = [position for position in flagged
                       if position > 0 and not bytes.fromhex(lines[position - 1])[42 + 5] & 0x20][:1]
        if not flagged:
            print(f"check-readout: no frame of {args.frames} has flag [1] set where it can be {args.fault}")
            return 1
        target = flagged[-1]
        for position in [target, target - 1] if args.fault == "moved" else [target]:
            frame = bytearray(bytes.fromhex(lines[position]))
            frame[42 + 5] ^= 0x20
            frame[-4:] = readout.fcs(bytes(frame[:-4]))
            lines[position] = frame.hex()
    pathlib.Path(args.out).write_text("".join(line + "\n" for line in lines))
    print(f"check-readout: {args.fault} fault planted in frame {target} of {args.out}")
    return 0


def make_case(args):
    # Repeat the data of a case so that accepts over a long run carry real crossings
    source = pathlib.Path(args.source)
    case = stimulus.read_case(source)
    keys = case["keys"]
    triplets = int(keys["triplets"])
    config, _, response = stimulus.decode_host(case["request"], triplets)
    if response != case["response"]:
        print(f"check-readout: {source}/host_response.hex does not match its host stream")
        return 1
    stubs, failed = readout.decode_lanes(case["lanes"], case["bx"])

    # Find the data between the last crossing with first_check_bx and the empty tail
    check_bx = int(keys["first_check_bx"])
    start = int(np.flatnonzero(case["bx"] == check_bx)[-1])
    filled = np.flatnonzero(stubs.reshape(len(stubs), -1).any(axis=1))
    end = int(filled[-1]) + 1
    tail = len(stubs) - end
    block = stubs[start:end]
    print(f"check-readout: {source} has data in lines {start} to {end - 1}, {tail} empty lines after, "
          f"{int((failed != 0).sum())} crossings with a failing link", flush=True)

    stream = stimulus.HostStream()
    stream.request = bytearray(case["request"])
    stream.response = bytearray(case["response"])
    body = np.concatenate([stubs[:start]] + [block] * args.copies + [np.zeros((tail, 12, 2), np.int64)])
    description = f"{source.name} with its {end - start} data crossings repeated {args.copies} times"
    expected = stimulus.write_case(args.out, config, body.astype(np.uint16), int(keys["start_bx"]), check_bx,
                                   stream, int(keys["seed"]), description, d=int(keys["d"]), l=int(keys["l"]),
                                   eye_step=int(keys["eye_step"]), eye_dwell=int(keys["eye_dwell"]),
                                   log=lambda text: print(f"check-readout: {text}", flush=True))

    # The first copy must give the words of the source case
    if not (expected[:end, :3] == case["expected"][:end, :3]).all():
        print("check-readout: the rewritten case does not reproduce the words of its source")
        return 1
    print(f"check-readout: wrote {args.out}, {len(body)} crossings", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    for name in ("check", "frames"):
        command = commands.add_parser(name)
        command.add_argument("--case", required=True)
        command.add_argument("--lead-orbits", type=int, default=0)
        command.add_argument("--accepts", required=True)
        command.add_argument("--first-number", type=int, default=FIRST_EVENT_NUMBER)
        command.add_argument("--first-identification", type=int, default=FIRST_IDENTIFICATION)
        if name == "check":
            command.add_argument("--frames", required=True)
            command.add_argument("--mode", choices=["rule", "burst", "overload"], default="rule")
            command.add_argument("--log", help="testbench log with the readout register lines")
            command.add_argument("--rates", action="store_true",
                                 help="require accepts over the data crossings of a long case, at the rule "
                                      "limit in rule mode")
        else:
            command.add_argument("--out", required=True)
            command.add_argument("--drop", default="", help="accept positions to drop, such as 5-30,41")
            command.add_argument("--drops-from", help="frames file whose missing events are dropped too")

    command = commands.add_parser("doctor")
    command.add_argument("--frames", required=True)
    command.add_argument("--fault", choices=["payload", "fcs", "missing", "extra", "garbage", "flag", "moved"],
                         required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("case")
    command.add_argument("--source", required=True)
    command.add_argument("--copies", type=int, required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    action = {"check": check, "frames": write_frames, "doctor": doctor, "case": make_case}[args.command]
    try:
        return action(args)
    except (OSError, ValueError) as error:
        print(f"check-readout: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
