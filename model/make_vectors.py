# Test vector cases
import random
import sys
from pathlib import Path

from psr_model import run_packet, Tables
from psr_schedule import Span, schedule
from psr_tables import (BINARY, TEXT, Identifiers, TableError, compile_tables, make_entry,
                        package_pattern_bytes)
from psr_vectors import Packet, check_case, table_writes, write_case

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

WORDS = (
    "GET POST /status /api/v2/session HTTP/1.1 Host: Accept: text/plain user-agent: replay "
    "INFO WARN DEBUG lease renewed for peer gateway route via interface eth0 eth1 link up "
    "down rx tx bytes packets dropped retry timeout connect from to query answer cache "
    "hit miss state=ok state=stale id= seq= ack= window= \"addr\": \"peer\": { } [ ] , ; "
    "owner checksum offset length 443 8080 53 1500 65535 0x7f -> <- ==").split()


# Identifier sets

def standard_identifiers():
    identifiers = Identifiers()
    identifiers.ipv4("10.0.0.1", "10.7.7.1")
    identifiers.ipv4("192.168.1.20", "192.168.9.77")
    identifiers.ipv4("46.108.97.110", "100.64.0.9", text=False)
    identifiers.ipv6("fe80::1", "fe80::9")
    identifiers.mac("02:42:ac:11:00:02", "02:42:ac:9e:51:7c")
    identifiers.host("db01.lan", "db77.lan")
    return identifiers


def hostname_identifiers():
    identifiers = Identifiers()
    identifiers.host("replay-node-0001.capture.lab.example.org", "rewrite-ndx-9931.capture.lab.example.org")
    identifiers.host("replay-node-0002.capture.lab.example.org", "rewrite-ndx-5172.capture.lab.example.org")
    return identifiers


def repeat_identifiers():
    identifiers = Identifiers()
    identifiers.ipv4("10.10.10.10", "10.20.30.40")
    identifiers.mac("00:1b:21:3a:4c:5d", "00:1b:21:77:88:99")
    return identifiers


def overlap_identifiers():
    identifiers = Identifiers()
    identifiers.text.add("abcd", "WXYZ", "text abcd")
    identifiers.binary.add("cdef", "1234", "binary cdef")
    identifiers.binary.add("efgh", "5678", "binary efgh")
    identifiers.ipv4("10.0.0.1", "10.9.9.9", binary=False)
    identifiers.ipv4("10.0.0.12", "10.9.9.99", binary=False)
    identifiers.ipv4("10.1.1.10", "10.5.5.50", binary=False)
    identifiers.text.add("1.1.10", "7.7.70", "text 1.1.10")
    identifiers.binary.add("qrst", "QRST", "binary qrst")
    identifiers.text.add("rstu", "RSTU", "text rstu")
    identifiers.text.add("klmnop", "KLMNOP", "text klmnop")
    identifiers.binary.add("mnop", "MNOP", "binary mnop")
    identifiers.binary.add(b"\xff\xff\x00\x00", bytes(4), "binary zero sum")
    return identifiers


def backlog_identifiers():
    identifiers = Identifiers()
    identifiers.host("replay-node-0001.capture.lab.example.org", "rewrite-ndx-9931.capture.lab.example.org")
    identifiers.host("gw01", "gw77")

    # Draw the 40-byte block from 12 byte values, so that its classes fit a 5-bit width.
    block = random.Random(40)
    values = block.sample(range(0x80, 0x100), 12)
    identifiers.binary.add(bytes(block.choice(values) for _ in range(40)),
                           bytes(block.randrange(0x80, 0x100) for _ in range(40)), "binary 40-byte block")
    identifiers.ipv4("192.0.2.7", "198.51.100.23", text=False)
    return identifiers


def second_identifiers():
    identifiers = Identifiers()
    identifiers.ipv4("172.16.254.3", "172.31.200.9")
    identifiers.ipv6("2001:db8::c0:ffee", "2001:db8::be:beef")
    identifiers.mac("3c-5a-b4-00-11-22", "3c-5a-b4-99-aa-bb", separators="-")
    identifiers.host("cache7.replay", "store4.replay")
    return identifiers


IDENTIFIER_SETS = (
    ("standard", standard_identifiers),
    ("hostnames", hostname_identifiers),
    ("repeat", repeat_identifiers),
    ("overlap", overlap_identifiers),
    ("second", second_identifiers),
    ("backlog", backlog_identifiers),
)


# Payload helpers

def text_filler(rng, length):
    out = bytearray()
    while len(out) < length:
        out += rng.choice(WORDS).encode()
        out += b"\r\n" if rng.random() < 0.12 else b" "
    return bytearray(out[:length])


def binary_filler(rng, length):
    return bytearray(rng.randrange(256) for _ in range(length))


def mixed_case(rng, data):
    return bytes(value - 0x20 if 0x61 <= value <= 0x7A and rng.random() < 0.5 else value
                 for value in data)


def render(rng, identifiers, number, pattern):
    data = identifiers.sets()[number].patterns[pattern].data
    if number == TEXT:
        style = rng.randrange(3)
        if style == 1:
            return data.upper()
        if style == 2:
            return mixed_case(rng, data)
    return data


def all_snippets(identifiers):
    return [(number, pattern)
            for number, pattern_set in enumerate(identifiers.sets())
            for pattern in range(len(pattern_set.patterns))]


def place(rng, payload, snippets, gap=2):
    """Write snippets at random places that keep clear of each other."""
    taken = []
    for snippet in snippets:
        if len(snippet) > len(payload):
            continue
        for _ in range(50):
            start = rng.randrange(len(payload) - len(snippet) + 1)
            stop = start + len(snippet)
            if all(stop + gap <= first or start >= last + gap for first, last in taken):
                payload[start:stop] = snippet
                taken.append((start, stop))
                break
    return payload


# String reference

def string_reference(identifiers, payload):
    """Find and decide matches from the pattern strings, without the tables."""
    found = []
    for end in range(len(payload)):
        for number, pattern_set in enumerate(identifiers.sets()):
            best = None
            for pattern, entry in enumerate(pattern_set.patterns):
                length = len(entry.data)
                if length > end + 1:
                    continue
                window = payload[end - length + 1:end + 1]
                if all(pattern_set.key(a) == pattern_set.key(b) for a, b in zip(window, entry.data)):
                    if best is None or length > len(pattern_set.patterns[best].data):
                        best = pattern
            if best is not None:
                found.append((end, number, best))

    last_kept = -1
    replaced = bytearray(payload)
    kept = [0, 0]
    overlap = 0
    for end, number, pattern in found:
        entry = identifiers.sets()[number].patterns[pattern]
        start = end - len(entry.data) + 1
        if start > last_kept:
            replaced[start:end + 1] = entry.replacement
            kept[number] += 1
            last_kept = end
        else:
            overlap += 1
    return bytes(replaced), kept, overlap


def ones_sum(offset, payload):
    total = 0
    for index, value in enumerate(payload):
        total += value << 8 if (offset + index) % 2 == 0 else value
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def same_ones(first, second):
    return first == second or {first, second} == {0, 0xFFFF}


# Case builder

class CaseBuilder:
    def __init__(self, name, identifiers, seed, pattern_bytes):
        self.name = name
        self.identifiers = identifiers
        self.rng = random.Random(seed)
        self.pattern_bytes = pattern_bytes
        self.image = compile_tables(identifiers, pattern_bytes)
        self.corrupted = False
        self.packets = []
        self.payloads = []
        self.next_tag = 0x0100 + 0x0100 * (seed % 0x40)
        self.notes = []
        self.problems = []

    def packet(self, payload, offset, garbage=False):
        payload = bytes(payload)
        lead = offset % 8
        total = lead + len(payload)
        count = (total + 7) // 8
        end_bytes = total % 8
        frame = bytearray(self.rng.randrange(256) for _ in range(lead)) + payload
        if garbage:
            frame += bytes(self.rng.randrange(1, 256) for _ in range(8 * count - total))
        else:
            frame += bytes(8 * count - total)
        words = [int.from_bytes(frame[8 * i:8 * i + 8], "little") for i in range(count)]
        self.packets.append(Packet(self.next_tag, offset, words, end_bytes))
        self.payloads.append(payload)
        self.next_tag = (self.next_tag + 1) & 0xFFFF

    def finish(self, directory):
        writes = table_writes(self.image)
        tables = Tables.from_writes(writes)
        counters = [0, 0, 0, 0]
        mismatches = 0
        for packet, payload in zip(self.packets, self.payloads):
            result = run_packet(tables, packet.offset, packet.words, packet.end_bytes)
            packet.egress = result.egress
            packet.csum = result.csum
            counters[0] += result.kept[TEXT]
            counters[1] += result.kept[BINARY]
            counters[2] += result.overlap
            counters[3] += result.parity

            # compare with the string reference unless entries were corrupted on purpose
            new_payload = egress_payload(packet, result.egress)
            if not self.corrupted:
                expected, kept, overlap = string_reference(self.identifiers, payload)
                if expected != new_payload or kept != result.kept or overlap != result.overlap:
                    mismatches += 1

            # check leading bytes and the zeroed tail of the end word
            lead = packet.offset % 8
            stop = 8 * (len(packet.words) - 1) + (packet.end_bytes or 8)
            first_in = packet.words[0].to_bytes(8, "little")[:lead]
            first_out = result.egress[0].to_bytes(8, "little")[:lead]
            tail = b"".join(word.to_bytes(8, "little") for word in result.egress)[stop:]
            if first_in != first_out or any(tail):
                mismatches += 1

            # check the adjustment against recomputed sums
            old_sum = ones_sum(packet.offset, payload)
            new_sum = ones_sum(packet.offset, new_payload)
            patched = old_sum + result.csum
            patched = (patched & 0xFFFF) + (patched >> 16)
            if not same_ones(patched, new_sum):
                mismatches += 1

        path = directory / f"{self.name}.vec"
        write_case(path, self.pattern_bytes, writes, self.packets, counters)
        problems = check_case(path, self.pattern_bytes) + self.problems
        if mismatches:
            problems.append(f"{mismatches} packets differ from the string reference or checksum")
        return {
            "name": self.name,
            "packets": len(self.packets),
            "payload": sum(len(payload) for payload in self.payloads),
            "writes": len(writes),
            "counters": counters,
            "notes": self.notes,
            "problems": problems,
        }


def egress_payload(packet, egress):
    lead = packet.offset % 8
    frame = b"".join(word.to_bytes(8, "little") for word in egress)
    stop = 8 * (len(packet.words) - 1) + (packet.end_bytes or 8)
    return frame[lead:stop]


# Cases

def make_workload(pattern_bytes):
    case = CaseBuilder("workload", standard_identifiers(), 1, pattern_bytes)
    snippets = all_snippets(case.identifiers)
    offsets = (46, 54, 62)
    rng = case.rng
    for index in range(64):
        payload = text_filler(rng, 512)
        if index % 2:
            start = rng.randrange(64, 384)
            payload[start:start + 96] = binary_filler(rng, 96)
        chosen = [render(rng, case.identifiers, *rng.choice(snippets)) for _ in range(rng.randrange(3, 7))]
        case.packet(place(rng, payload, chosen, gap=4), offsets[index % 3])
    return case


def make_random(pattern_bytes):
    case = CaseBuilder("random", standard_identifiers(), 2, pattern_bytes)
    rng = case.rng
    snippets = all_snippets(case.identifiers)
    for index in range(120):
        length = rng.randint(1, 600) if index % 8 else rng.randint(1, 8)
        offset = rng.randrange(0, 160)
        payload = text_filler(rng, length) if rng.random() < 0.6 else binary_filler(rng, length)
        chosen = [render(rng, case.identifiers, *rng.choice(snippets))
                  for _ in range(rng.randrange(0, 2 + length // 60))]

        # put some matches at the first and the last payload byte
        payload = place(rng, payload, chosen, gap=rng.choice((-3, 0, 2)))
        edge = render(rng, case.identifiers, *rng.choice(snippets))
        if len(edge) <= length and index % 5 == 0:
            payload[:len(edge)] = edge
        if len(edge) <= length and index % 5 == 1:
            payload[length - len(edge):] = edge
        case.packet(payload, offset, garbage=rng.random() < 0.5)
    return case


def make_hostnames(pattern_bytes):
    case = CaseBuilder("hostnames", hostname_identifiers(), 3, pattern_bytes)
    rng = case.rng
    names = [pattern.data for pattern in case.identifiers.text.patterns]
    for index in range(40):
        length = rng.randrange(90, 260)
        offset = rng.choice((42, 46, 54, 62, 66))
        payload = text_filler(rng, length)
        chosen = []
        for _ in range(rng.randrange(1, 4)):
            name = rng.choice(names)
            style = rng.randrange(3)
            chosen.append(name if style == 0 else name.upper() if style == 1 else mixed_case(rng, name))

        # add a near miss that differs in the last byte
        if index % 4 == 0:
            chosen.append(names[0][:-1] + b"x")
        case.packet(place(rng, payload, chosen, gap=1), offset)
    return case


def make_repeat(pattern_bytes):
    case = CaseBuilder("repeat", repeat_identifiers(), 4, pattern_bytes)
    rng = case.rng
    mac_text = [pattern.data for pattern in case.identifiers.text.patterns if pattern.label.startswith("mac")]
    mac_binary = case.identifiers.binary.patterns[1].data

    # order packets so that i and i + 4 share a lane on a fresh rotation
    for group in range(3):
        for lane in range(4):
            payload = text_filler(rng, 40) + bytearray(b"\x0a" * 64) + text_filler(rng, 24)
            payload += bytearray(b"\x0a" * 64) + text_filler(rng, 16)
            case.packet(payload, 54 if lane % 2 else 46)
        for lane in range(4):
            payload = binary_filler(rng, 200)
            start = 40 + 8 * lane + group
            payload[start:start + 6] = mac_binary
            text = rng.choice(mac_text)
            payload[start + 60:start + 60 + len(text)] = mixed_case(rng, text)
            payload[start + 120:start + 126] = mac_binary
            case.packet(payload, 62 if lane % 2 else 54)
    return case


def make_overlap(pattern_bytes):
    case = CaseBuilder("overlap", overlap_identifiers(), 5, pattern_bytes)
    rng = case.rng
    pieces = (b"abcdefgh", b"10.0.0.12", b"10.0.0.1 ", b"10.1.1.10", b" 1.1.10 ", b"qrstu", b"klmnop")

    # sweep the first overlap over byte and word phases
    for index in range(64):
        shift = index % 16
        offset = 40 + (index // 16) + 8 * (index % 3)
        payload = bytearray(b" " * shift) + bytearray(b"abcdefgh")
        payload += text_filler(rng, 10)
        for piece in rng.sample(pieces, 4):
            payload += piece + text_filler(rng, rng.randrange(2, 9))
        payload += text_filler(rng, rng.randrange(0, 40))
        case.packet(payload, offset)

    # leave payloads that are all zero once replaced, whose adjustment is 0xFFFF and not 0
    for index in range(4):
        payload = bytearray(2 + 3 * index) + bytearray(b"\xff\xff\x00\x00") + bytearray(5 + 7 * index)
        case.packet(payload, 40 + 5 * index)
    return case


def make_short(pattern_bytes):
    case = CaseBuilder("short", standard_identifiers(), 6, pattern_bytes)
    rng = case.rng
    snippets = all_snippets(case.identifiers)
    short = [render(rng, case.identifiers, number, pattern) for number, pattern in snippets]
    short = [data for data in short if len(data) <= 8]
    for group in range(4):

        # fill every context with a long packet
        for _ in range(8):
            payload = text_filler(rng, rng.randrange(300, 600))
            chosen = [render(rng, case.identifiers, *rng.choice(snippets)) for _ in range(3)]
            case.packet(place(rng, payload, chosen), rng.choice((46, 54, 62)))

        # send whole-word and mid-word single-word packets
        for index in range(8):
            if index % 2 == 0:
                payload = binary_filler(rng, 8)
                offset = 8 * rng.randrange(4, 12)
            else:
                lead = rng.randrange(1, 8)
                size = rng.randrange(1, 9 - lead)
                payload = binary_filler(rng, size)
                offset = 8 * rng.randrange(4, 12) + lead
            data = rng.choice(short)
            if len(data) <= len(payload) and index % 4 != 3:
                start = rng.randrange(len(payload) - len(data) + 1)
                payload[start:start + len(data)] = data
            case.packet(payload, offset, garbage=index % 3 == 0)
    return case


def make_counters(pattern_bytes):
    case = CaseBuilder("counters", standard_identifiers(), 10, pattern_bytes)
    rng = case.rng
    snippets = all_snippets(case.identifiers)
    short = [(number, pattern) for number, pattern in snippets
             if len(case.identifiers.sets()[number].patterns[pattern].data) <= 8]

    # give every single-word packet one identifier, at a start that leaves it whole
    for index in range(32):
        data = render(rng, case.identifiers, *short[index % len(short)])
        lead = rng.randrange(0, 9 - len(data))
        payload = binary_filler(rng, 8 - lead)
        start = rng.randrange(len(payload) - len(data) + 1)
        payload[start:start + len(data)] = data
        case.packet(payload, 8 * rng.randrange(4, 12) + lead, garbage=index % 3 == 0)
    return case


def make_parity(pattern_bytes):
    identifiers = standard_identifiers()
    case = CaseBuilder("parity", identifiers, 7, pattern_bytes)
    rng = case.rng
    image = case.image
    text = image.automata[TEXT]
    binary = image.automata[BINARY]
    class_map = image.class_map

    def walk(automaton, data):
        state = 0
        for value in data:
            symbol = (class_map[value] >> (8 * automaton.number)) & 0xFF
            address = ((state << automaton.width) | symbol) & 0x7FF
            state = automaton.entries[address] & 0xFF
        return state

    def address_of(automaton, prefix, value):
        symbol = (class_map[value] >> (8 * automaton.number)) & 0xFF
        return ((walk(automaton, prefix) << automaton.width) | symbol) & 0x7FF

    # point one entry at a far state and flag a match, with a parity that gives it away
    claimed = text.labels.index("ipv4 10.0.0.1")
    address = address_of(text, b"db0", ord("1"))
    text.entries[address] = make_entry(walk(text, b"10.0.0."), claimed, True) ^ (1 << 15)

    # flip parity bits of a path entry, a completing entry and a start entry
    image.corrupt(TEXT, address_of(text, b"192.1", ord("6")), 1 << 15)
    binary_patterns = {pattern.label.split()[0]: pattern.data for pattern in identifiers.binary.patterns}
    mac = binary_patterns["mac"]
    ipv6 = binary_patterns["ipv6"]
    image.corrupt(BINARY, address_of(binary, mac[:-1], mac[-1]), 1 << 15)
    image.corrupt(BINARY, address_of(binary, b"", ipv6[0]), 1 << 15)
    case.corrupted = True

    pieces = (b"db011 ", b"db0110.0.0.1 ", b"192.168.1.20", b"10.0.0.1", b"db01.lan", b"DB01.LAN")
    for index in range(16):
        payload = text_filler(rng, rng.randrange(120, 300))
        chosen = [rng.choice(pieces) for _ in range(3)]
        if index % 2:
            start = rng.randrange(20, 80)
            payload[start:start + 40] = binary_filler(rng, 40)
            chosen += [mac, ipv6]
        case.packet(place(rng, payload, chosen, gap=3), rng.choice((46, 54)))
    return case


def make_latency(pattern_bytes):
    case = CaseBuilder("latency", standard_identifiers(), 11, pattern_bytes)
    rng = case.rng
    snippets = all_snippets(case.identifiers)

    # whole words only, so that every start and end word carries 8 payload bytes
    for index in range(192):
        length = 8 * rng.randint(1, 50)
        payload = text_filler(rng, length) if index % 4 else binary_filler(rng, length)
        chosen = [render(rng, case.identifiers, *rng.choice(snippets)) for _ in range(rng.randrange(0, 1 + length // 100))]
        case.packet(place(rng, payload, chosen), 8 * rng.randrange(4, 12))
    return case


# rounds, payload bytes of a lane's first and long packets, and the lengths of the packets that
# end in a 1-byte word, relative to the first packet, with copies of each
SHORT_WORDS_ROUNDS = 8
SHORT_WORDS_FIRST_BYTES = 64
SHORT_WORDS_LONG_BYTES = 168
SHORT_WORDS_DELTAS = range(-10, 7)
SHORT_WORDS_COPIES = 2


def make_short_words(pattern_bytes):
    case = CaseBuilder("short_words", standard_identifiers(), 12, pattern_bytes)
    rng = case.rng
    snippets = all_snippets(case.identifiers)

    def filled(length):
        payload = text_filler(rng, length)
        chosen = [render(rng, case.identifiers, *rng.choice(snippets)) for _ in range(rng.randrange(1, 3))]
        return place(rng, payload, chosen)

    # Each round holds, for each of four lanes, a whole-word packet, a long whole-word packet and a
    # packet of 1 byte in each of two words.
    for _ in range(SHORT_WORDS_ROUNDS):
        for _ in range(4):
            case.packet(filled(SHORT_WORDS_FIRST_BYTES), 8 * rng.randrange(2, 6))
        for _ in range(4):
            case.packet(filled(SHORT_WORDS_LONG_BYTES), 8 * rng.randrange(2, 6))
        for _ in range(4):
            case.packet(text_filler(rng, 2), 8 * rng.randrange(2, 8) + 7)

    # Add packets whose end word carries 1 byte, for the bench to pick by length. They match
    # nothing, so the expected counts hold for any choice of them.
    for delta in SHORT_WORDS_DELTAS:
        length = SHORT_WORDS_FIRST_BYTES + delta
        for _ in range(SHORT_WORDS_COPIES):
            payload = text_filler(rng, length)
            while string_reference(case.identifiers, payload)[1:] != ([0, 0], 0):
                payload = text_filler(rng, length)
            case.packet(payload, 8 * rng.randrange(2, 8) + (1 - length) % 8)
    return case


# whole words of the long packets, copies of each length (one for each context) and 2-byte packets
COLLECTOR_HOLD_WORDS = range(2, 13)
COLLECTOR_HOLD_COPIES = 8
COLLECTOR_HOLD_TWO_BYTE = 16


def make_collector_hold(pattern_bytes):
    case = CaseBuilder("collector_hold", standard_identifiers(), 13, pattern_bytes)
    rng = case.rng
    snippets = all_snippets(case.identifiers)
    text_snippets = [snippet for snippet in snippets if snippet[0] == TEXT]
    binary_snippets = [snippet for snippet in snippets if snippet[0] == BINARY]

    # Every long packet has 8m + 1 payload bytes at a whole-word offset, so its end word carries
    # 1 byte, and keeps exactly one text and one binary identifier. The bench can then send any
    # packet any number of times and count the matches from the packets it sent.
    for words in COLLECTOR_HOLD_WORDS:
        length = 8 * words + 1
        for _ in range(COLLECTOR_HOLD_COPIES):
            while True:
                chosen = [render(rng, case.identifiers, *rng.choice(text_snippets)),
                          render(rng, case.identifiers, *rng.choice(binary_snippets))]
                if sum(len(data) for data in chosen) + 4 > length:
                    continue
                payload = place(rng, text_filler(rng, length), chosen, gap=2)
                if string_reference(case.identifiers, payload)[1:] == ([1, 1], 0):
                    break
            case.packet(payload, 8 * rng.randrange(2, 6))

    # Each 2-byte packet starts at offset 8k + 7, so each of its two words carries 1 byte.
    for _ in range(COLLECTOR_HOLD_TWO_BYTE):
        case.packet(text_filler(rng, 2), 8 * rng.randrange(2, 8) + 7)

    # refuse a packet of another shape
    longs = len(COLLECTOR_HOLD_WORDS) * COLLECTOR_HOLD_COPIES
    for index, packet in enumerate(case.packets):
        if index < longs:
            fits = packet.offset % 8 == 0 and packet.end_bytes == 1 and len(packet.words) >= 3
        else:
            fits = packet.offset % 8 == 7 and packet.end_bytes == 1 and len(packet.words) == 2
        if not fits:
            case.problems.append(f"packet {index} does not have the shape of its kind")
    case.notes.append(f"{longs} long packets of "
                      f"{8 * COLLECTOR_HOLD_WORDS[0] + 1} to {8 * COLLECTOR_HOLD_WORDS[-1] + 1} bytes, "
                      f"one text and one binary match each, and {COLLECTOR_HOLD_TWO_BYTE} packets of 2 bytes")
    return case


def make_tables(pattern_bytes):
    case = CaseBuilder("tables", second_identifiers(), 8, pattern_bytes)
    rng = case.rng
    snippets = all_snippets(case.identifiers)
    stale = [b"10.0.0.1", b"db01.lan", b"02:42:ac:11:00:02", bytes([10, 0, 0, 1])]
    for index in range(32):
        length = rng.randrange(60, 400)
        payload = text_filler(rng, length) if index % 3 else binary_filler(rng, length)
        chosen = [render(rng, case.identifiers, *rng.choice(snippets)) for _ in range(rng.randrange(1, 5))]

        # carry identifiers of the standard tables, which must pass unchanged here
        chosen.append(rng.choice(stale))
        case.packet(place(rng, payload, chosen), rng.randrange(0, 80))
    return case


def make_backlog(pattern_bytes):
    case = CaseBuilder("backlog", backlog_identifiers(), 9, pattern_bytes)
    rng = case.rng
    patterns = [pattern_set.patterns for pattern_set in case.identifiers.sets()]
    short_spans = 20
    groups = 0

    # Packets i and i + 4 of a group share a lane. In every lane both contexts carry a
    # 40-byte span followed by back-to-back 4-byte spans of the same set, and the second
    # context's spans end up to 3 bytes earlier, so that the bench meets the decodes one
    # cycle apart in some group whatever the start words' spacing.
    for number in (TEXT, BINARY):
        for shift in range(4):
            offset = (46, 54, 62)[groups % 3]
            groups += 1
            for context in range(2):
                for lane in range(4):
                    long_data, short_data = patterns[number][0].data, patterns[number][1].data
                    if number == TEXT:
                        long_data = mixed_case(rng, long_data)
                    payload = text_filler(rng, 30 - (shift if context else 0)) + bytearray(long_data)
                    for _ in range(short_spans):
                        payload += mixed_case(rng, short_data) if number == TEXT else short_data
                    payload += text_filler(rng, 12 + (shift if context else 0))
                    case.packet(payload, offset)

    # check the span queues against the fetch schedule
    backlog_schedule(case, short_spans)
    return case


def backlog_schedule(case, short_spans):
    """Run each lane's two packets through the fetch schedule of the specification.

    The second context is placed so that its 40-byte span is decoded one cycle after the
    first context's, the tightest case. Every context must need 8 queue entries, meet every
    deadline with them, and drop spans with 4.
    """
    tables = Tables.from_writes(table_writes(case.image))
    spans_of = []
    for packet in case.packets:
        result = run_packet(tables, packet.offset, packet.words, packet.end_bytes)
        spans_of.append([match for match in result.matches if match.kept])
    worst = None
    for first in range(0, len(case.packets), 8):
        for lane in range(4):
            pair = (spans_of[first + lane], spans_of[first + lane + 4])
            if any(len(spans) != short_spans + 1 or spans[0].length != case.pattern_bytes for spans in pair):
                case.problems.append(f"packets {first + lane} and {first + lane + 4}: "
                                     f"not one 40-byte span and {short_spans} short spans each")
                continue
            lag = pair[0][0].end - pair[1][0].end
            spans = [Span(0, 2 * match.end, match.length) for match in pair[0]]
            spans += [Span(1, 2 * (match.end + lag) + 1, match.length) for match in pair[1]]
            most, _, late, margin = schedule(spans, case.pattern_bytes)
            _, dropped_eight, late_eight, _ = schedule(spans, case.pattern_bytes, depth=8)
            _, dropped_four, _, _ = schedule(spans, case.pattern_bytes, depth=4)
            if most < 8 or late or dropped_eight or late_eight or not dropped_four:
                case.problems.append(f"packets {first + lane} and {first + lane + 4}: {most} entries, "
                                     f"{late} late words, {dropped_eight} dropped with 8 entries, "
                                     f"{dropped_four} with 4")
            figures = (most, margin, dropped_four)
            worst = figures if worst is None else tuple(map(min, worst, figures))

    # report the smallest figures over the lanes
    if worst is not None:
        case.notes.append(f"fetch schedule at R = 21: {worst[0]} span queue entries of a context, "
                          f"smallest margin {worst[1]} cycles, {worst[2]} spans dropped with 4 entries")


BUILDERS = (make_workload, make_random, make_hostnames, make_repeat, make_overlap, make_short,
            make_counters, make_parity, make_tables, make_backlog, make_latency, make_short_words,
            make_collector_hold)


def main():
    pattern_bytes = package_pattern_bytes()
    print(f"MAX_PATTERN_BYTES {pattern_bytes}, writing {CASES_DIRECTORY}")
    CASES_DIRECTORY.mkdir(parents=True, exist_ok=True)
    failures = 0
    print(f"{'case':10} {'packets':>7} {'payload':>8} {'writes':>6} {'text':>5} {'binary':>6} "
          f"{'overlap':>7} {'parity':>6}  result")
    for builder in BUILDERS:
        try:
            case = builder(pattern_bytes)
        except TableError as error:
            print(f"{builder.__name__}: table refused: {error}")
            failures += 1
            continue
        for line in case.image.summary():
            print(f"  {case.name} {line}")
        report = case.finish(CASES_DIRECTORY)
        text, binary, overlap, parity = report["counters"]
        verdict = "ok" if not report["problems"] else "FAIL"
        print(f"{report['name']:10} {report['packets']:7} {report['payload']:8} {report['writes']:6} "
              f"{text:5} {binary:6} {overlap:7} {parity:6}  {verdict}")
        for note in report["notes"]:
            print(f"  {note}")
        for problem in report["problems"]:
            print(f"  {problem}")
        failures += bool(report["problems"])
    print("all cases written and checked" if not failures else f"{failures} cases failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
