# Record fetch schedule
FETCH_CYCLES = 21
SLOT_CYCLES = 4
FETCH_ALLOWANCE_BYTES = 12


class Span:
    def __init__(self, context, decode, length):
        self.context = context
        self.decode = decode
        self.length = length
        self.dropped = False
        self.done = None


def record_words(length):
    return length // 8 + 1


def word_due(span, word, delay_bytes):
    first = span.decode + 2 * (delay_bytes - span.length)
    return first if word == 0 else first + 16 * word - 2


def schedule(spans, pattern_bytes, depth=None):
    """Serve one set of a lane earliest deadline first, one word a slot.

    Every word waits FETCH_CYCLES from its span's decode, as a fetch does when nothing is
    queued, and is written in the next write slot. A span holds a queue entry of its context
    from its decode until its last word is written, and a span decoded in that cycle can take
    the entry. With a depth, a span that finds its context's queue full is dropped. Returns the
    most entries a context held, the dropped spans, the late words and the smallest margin.
    """
    delay_bytes = pattern_bytes + FETCH_ALLOWANCE_BYTES
    spans = sorted(spans, key=lambda span: (span.decode, span.context))
    phase = (spans[0].decode + FETCH_CYCLES) % SLOT_CYCLES
    waiting = []
    held = {0: [], 1: []}
    most = 0
    late = 0
    margin = None
    next_span = 0
    time = spans[0].decode

    # step through the cycles until every word is written
    while next_span < len(spans) or waiting:

        # write the most urgent ready word in a write slot
        if time % SLOT_CYCLES == phase:
            ready = [item for item in waiting if item[1].decode + FETCH_CYCLES <= time]
            if ready:
                item = min(ready, key=lambda item: (item[0], item[1].decode, item[2]))
                waiting.remove(item)
                due, span, word = item
                if word == record_words(span.length) - 1:
                    span.done = time
                if time > due:
                    late += 1
                margin = due - time if margin is None else min(margin, due - time)
        for context in held:
            held[context] = [span for span in held[context] if span.done is None]

        # decide the spans decoded in this cycle
        while next_span < len(spans) and spans[next_span].decode == time:
            span = spans[next_span]
            next_span += 1
            if depth is not None and len(held[span.context]) >= depth:
                span.dropped = True
                continue
            held[span.context].append(span)
            for word in range(record_words(span.length)):
                waiting.append((word_due(span, word, delay_bytes), span, word))
        most = max(most, *(len(queue) for queue in held.values()))
        time += 1

    dropped = sum(span.dropped for span in spans)
    for span in spans:
        span.dropped = False
        span.done = None
    return most, dropped, late, margin
