LANES = 4
GROUP_SAMPLES = 8
MULTIBLOCK_BLOCKS = 32

SYNC_DATA = 0b01
SYNC_END = 0b10


def sync_header(block):
    if block % MULTIBLOCK_BLOCKS == MULTIBLOCK_BLOCKS - 1:
        return SYNC_END
    return SYNC_DATA


def sample_place(n):
    group, slot = divmod(n, GROUP_SAMPLES)
    lane, half = divmod(slot, 2)
    return lane, group, half


def pack_block(samples, lane, block):
    upper = samples[GROUP_SAMPLES * block + 2 * lane]
    lower = samples[GROUP_SAMPLES * block + 2 * lane + 1]
    return (sync_header(block) << 64) | (upper << 32) | lower


def lane_blocks(samples, lane):
    blocks = len(samples) // GROUP_SAMPLES
    return [pack_block(samples, lane, block) for block in range(blocks)]


def unpack_entry(entries):
    samples = []
    for lane in range(LANES):
        payload = entries[lane] & ((1 << 64) - 1)
        samples.append(payload >> 32)
        samples.append(payload & 0xFFFFFFFF)
    return samples


def unpack_lanes(blocks_by_lane):
    samples = []
    for entries in zip(*blocks_by_lane):
        samples.extend(unpack_entry(entries))
    return samples


def header_valid(header):
    return header in (SYNC_DATA, SYNC_END)


class LaneAlignment:
    LOCK_COUNT = 32
    LOSS_COUNT = 4

    def __init__(self):
        self.locked = False
        self.aligned = False
        self.valid_run = 0
        self.invalid_run = 0
        self.position = 0
        self.errors = 0

    def restart(self):
        self.locked = False
        self.aligned = False
        self.valid_run = 0
        self.invalid_run = 0

    def step(self, block):
        header = block >> 64
        if not self.locked:
            self.valid_run = self.valid_run + 1 if header_valid(header) else 0
            if self.valid_run >= self.LOCK_COUNT:
                self.locked = True
                self.invalid_run = 0
            return self.aligned

        self.invalid_run = 0 if header_valid(header) else self.invalid_run + 1
        if self.invalid_run >= self.LOSS_COUNT:
            self.errors += 1
            self.restart()
            return self.aligned

        if not self.aligned:
            if header == SYNC_END:
                self.aligned = True
                self.position = 0
            return self.aligned

        self.position = (self.position + 1) % MULTIBLOCK_BLOCKS
        expected_end = self.position == 0
        if (header == SYNC_END) != expected_end and header_valid(header):
            self.errors += 1
            self.restart()
        return self.aligned
