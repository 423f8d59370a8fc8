# ===========================================================================
# capture.py  Block capture rule for the tap
# ===========================================================================
"""Block capture from the tap: 64-beat blocks at 64-beat boundaries of a burst."""

from .beats import BEATS_PER_BLOCK


class Capture:
    """Cycle by cycle capture state. step() returns a finished block or None."""

    def __init__(self):
        self.in_burst = False
        self.count = 0
        self.block = None
        self.lost = 0

    def _abandon(self):
        if self.block is not None:
            self.block = None
            self.lost += 1

    def step(self, valid, first, data, buffer_free=True):
        if not valid:
            self._abandon()
            self.in_burst = False
            return None

        if first:
            self._abandon()
            self.in_burst = True
            self.count = 0
        elif self.in_burst:
            self.count += 1
        else:
            return None

        if self.block is None and self.count % BEATS_PER_BLOCK == 0 and buffer_free:
            self.block = []
        if self.block is None:
            return None

        self.block.append(data)
        if len(self.block) < BEATS_PER_BLOCK:
            return None
        block = self.block
        self.block = None
        return block


def blocks_from_stream(stream, buffer_free=None):
    """Apply the capture rule to (valid, first, data) beats, one a cycle.

    buffer_free, when given, is called with the cycle index at a block
    boundary and returns whether a block buffer is free. Returns the
    captured blocks and the count of abandoned blocks.
    """
    capture = Capture()
    blocks = []
    for cycle, (valid, first, data) in enumerate(stream):
        free = True
        if buffer_free is not None and valid and (first or capture.in_burst):
            count = 0 if first else capture.count + 1
            if count % BEATS_PER_BLOCK == 0 and (first or capture.block is None):
                free = bool(buffer_free(cycle))
        block = capture.step(valid, first, data, free)
        if block is not None:
            blocks.append(block)
    return blocks, capture.lost
