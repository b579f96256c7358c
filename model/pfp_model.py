# SIZES
LAYERS = 16
ROWS = 128
FRAME_BITS = 128
FRAME_MASK = (1 << FRAME_BITS) - 1
QUBITS = 64
WORD_MASK = 0xFFFFFFFF
ADDRESS_MASK = 0x3FFF

# COMMAND OPCODES
OPCODE_BATCH_START = 0x1
OPCODE_LAYER = 0x2
OPCODE_BATCH_END = 0x3

# REGISTER MAP
TABLEAU_END = 0x2000
ADDRESS_ID = 0x2000
ADDRESS_SEED = 0x2001
ADDRESS_STATUS = 0x2002
ADDRESS_ERROR = 0x2003
ADDRESS_LAYER_COUNT = 0x2004
ADDRESS_BATCH_COUNT = 0x2005

# ERROR BITS
ERROR_UNKNOWN_OPCODE = 1 << 0
ERROR_ORDER = 1 << 1
ERROR_ROW_INCOMPLETE = 1 << 2

# STATUS BITS
STATUS_BATCH_OPEN = 1 << 0
STATUS_SNAPSHOT_FULL = 1 << 3

# TWIRL GENERATOR
SHOT_MIX_KEYS = (0x9E3779B9, 0x7F4A7C15, 0xF39CC060, 0x5CEDC834, 0xB5297A4D, 0x68E31DA4)
LFSR_FIELDS = (  # (lowest state bit, length n, tap m) for A, B, C, D
    (0, 5, 3),
    (5, 7, 6),
    (12, 9, 5),
    (21, 11, 9),
)


def shot_mix(shot):
    mix = 0
    for i, key in enumerate(SHOT_MIX_KEYS):
        if (shot >> i) & 1:
            mix ^= key
    return mix


def load_state(seed, shot):
    state = (seed ^ shot_mix(shot)) & WORD_MASK

    # An all-zero field would lock its LFSR at zero, so bit 0 of that field is set.
    for low, length, _ in LFSR_FIELDS:
        field_mask = ((1 << length) - 1) << low
        if state & field_mask == 0:
            state |= 1 << low

    return state


class TwirlGenerator:
    def __init__(self, seed, shot):
        self.state = load_state(seed, shot)

    def fields(self):
        return [(self.state >> low) & ((1 << length) - 1) for low, length, _ in LFSR_FIELDS]

    def step(self):
        a, b, c, d = (field & 1 for field in self.fields())
        output = a ^ (b & c) ^ (c & d) ^ (b & d)

        state = 0
        for (low, length, tap), field in zip(LFSR_FIELDS, self.fields()):
            feedback = ((field >> tap) ^ field) & 1
            field = (field >> 1) | (feedback << (length - 1))
            state |= field << low
        self.state = state

        return output

    def block(self):
        twirl = 0
        for i in range(FRAME_BITS):
            twirl |= self.step() << i
        return twirl


def lfsr_sequence(field, length, tap, count):
    # Bit k of the result is sequence bit a_k, with a_0 .. a_{n-1} the loaded register.
    period = (1 << length) - 1
    sequence = field
    for k in range(length, period):
        bit = ((sequence >> (k - length + tap)) ^ (sequence >> (k - length))) & 1
        sequence |= bit << k

    repeats = -(-count // period)
    sequence *= ((1 << (period * repeats)) - 1) // ((1 << period) - 1)
    return sequence & ((1 << count) - 1)


def twirl_stream(seed, shot, count):
    # Same bits as TwirlGenerator.step, computed a whole field sequence at a time
    state = load_state(seed, shot)
    a, b, c, d = (
        lfsr_sequence((state >> low) & ((1 << length) - 1), length, tap, count)
        for low, length, tap in LFSR_FIELDS
    )
    return a ^ (b & c) ^ (c & d) ^ (b & d)


# FRAME ARITHMETIC
def parity(value):
    return value.bit_count() & 1


def apply_layer(rows, frame):
    result = 0
    for r, row in enumerate(rows):
        result |= parity(row & frame) << r
    return result


def frame_x(frame):
    x = 0
    for q in range(QUBITS):
        x |= ((frame >> (2 * q)) & 1) << q
    return x


def frame_z(frame):
    z = 0
    for q in range(QUBITS):
        z |= ((frame >> (2 * q + 1)) & 1) << q
    return z


def correction_word(frame_even, frame_odd):
    word = 0
    for q in range(QUBITS):
        word |= ((frame_even >> (2 * q)) & 3) << (4 * q)
        word |= ((frame_odd >> (2 * q)) & 3) << (4 * q + 2)
    return word


def identity_layer():
    return [1 << r for r in range(ROWS)]


# BLOCK MODEL
class PfpModel:
    def __init__(self, shots_per_tile=8):
        if shots_per_tile not in (7, 8):
            raise ValueError(f"shots per tile must be 7 or 8, not {shots_per_tile}")
        self.shots_per_tile = shots_per_tile
        self.shots = 8 * shots_per_tile
        self.words_per_layer = 4 * shots_per_tile

        # Tableau contents survive every reset.
        self.tableau = [[0] * ROWS for _ in range(LAYERS)]
        self.snapshot_x = [0] * self.shots
        self.snapshot_z = [0] * self.shots
        self.corrections = []
        self.reset_core()

    # RESETS
    def reset_core(self):
        self.seed = 0
        self.error = 0
        self.layer_count = 0
        self.batch_count = 0
        self.staged_row = None
        self.staged_words = [0, 0, 0]
        self.staged_valid = [False, False, False]
        self.batch_open = False
        self.current = []
        self.next = []
        self.twirl_streams = []
        self.twirl_block = 0
        self.snapshot_full = False
        self.snapshot_avail = False

    def reset_rd(self):
        # The full flag crosses again after the reset, so a held snapshot is offered again.
        self.snapshot_avail = self.snapshot_full

    def reset_reg(self):
        # A request in flight completes or is abandoned whole, so no visible state changes.
        pass

    # LAYER COMMAND PORT
    def command(self, data):
        """Returns False while the command cannot be accepted, True once it is."""
        opcode = (data >> 28) & 0xF
        layer = data & 0xF

        if opcode == OPCODE_BATCH_START:
            if self.batch_open:
                self.error |= ERROR_ORDER
            else:
                self.start_batch()
            return True

        if opcode == OPCODE_LAYER:
            if self.batch_open:
                self.run_layer(layer)
            else:
                self.error |= ERROR_ORDER
            return True

        if opcode == OPCODE_BATCH_END:
            if not self.batch_open:
                self.error |= ERROR_ORDER
                return True
            if self.snapshot_full:
                return False
            self.end_batch()
            return True

        self.error |= ERROR_UNKNOWN_OPCODE
        return True

    def start_batch(self):
        self.batch_open = True
        self.current = [0] * self.shots
        self.next = [0] * self.shots
        self.twirl_block = 0
        self.twirl_streams = [TwirlStream(self.seed, shot) for shot in range(self.shots)]

    def run_layer(self, layer):
        rows = list(self.tableau[layer])
        self.twirl_block += 1

        for shot in range(self.shots):
            twirl = self.twirl_streams[shot].block(self.twirl_block - 1)
            self.current[shot] = self.next[shot] ^ twirl

        for w in range(self.words_per_layer):
            self.corrections.append(correction_word(self.current[2 * w], self.current[2 * w + 1]))

        for shot in range(self.shots):
            self.next[shot] = apply_layer(rows, self.current[shot])

        self.layer_count = (self.layer_count + 1) & WORD_MASK

    def end_batch(self):
        for shot in range(self.shots):
            self.current[shot] = self.next[shot]
            self.snapshot_x[shot] = frame_x(self.current[shot])
            self.snapshot_z[shot] = frame_z(self.current[shot])

        self.batch_open = False
        self.snapshot_full = True
        self.snapshot_avail = True
        self.batch_count = (self.batch_count + 1) & WORD_MASK

    # CORRECTION PORT
    def take_corrections(self):
        words = self.corrections
        self.corrections = []
        return words

    # SNAPSHOT PORT
    def snapshot_read(self, shot):
        """Returns (x, z) of the shot, or None for a read that is ignored."""
        if not self.snapshot_avail:
            return None
        if not 0 <= shot < self.shots:
            raise ValueError(f"shot {shot} is outside the batch")
        return (self.snapshot_x[shot], self.snapshot_z[shot])

    def snapshot_release(self):
        if self.snapshot_avail:
            self.snapshot_avail = False
            self.snapshot_full = False

    # REGISTER PORT
    def reg_write(self, address, data):
        check_register_access(address, data)

        if address < TABLEAU_END:
            self.write_tableau(address, data)
        elif address == ADDRESS_SEED:
            self.seed = data
        elif address == ADDRESS_ERROR:
            self.error &= ~data

    def reg_read(self, address):
        check_register_access(address, 0)

        if address < TABLEAU_END:
            layer, row, word = split_tableau_address(address)
            return (self.tableau[layer][row] >> (32 * word)) & WORD_MASK
        if address == ADDRESS_ID:
            return 0x50460100 | self.shots_per_tile
        if address == ADDRESS_SEED:
            return self.seed
        if address == ADDRESS_STATUS:
            # Layer and copy running bits read 0 between transactions.
            status = STATUS_BATCH_OPEN if self.batch_open else 0
            if self.snapshot_full:
                status |= STATUS_SNAPSHOT_FULL
            return status
        if address == ADDRESS_ERROR:
            return self.error
        if address == ADDRESS_LAYER_COUNT:
            return self.layer_count
        if address == ADDRESS_BATCH_COUNT:
            return self.batch_count
        return 0

    def write_tableau(self, address, data):
        layer, row, word = split_tableau_address(address)

        if word < 3:
            if self.staged_row != (layer, row):
                self.staged_row = (layer, row)
                self.staged_valid = [False, False, False]
            self.staged_words[word] = data
            self.staged_valid[word] = True
            return

        # Every word 3 ends the staging, whether or not it commits.
        if self.staged_row != (layer, row) or not all(self.staged_valid):
            self.error |= ERROR_ROW_INCOMPLETE
            self.staged_valid = [False, False, False]
            return

        value = data << 96
        for k in range(3):
            value |= self.staged_words[k] << (32 * k)
        self.tableau[layer][row] = value
        self.staged_valid = [False, False, False]

    # DIRECT LOADING
    def load_tableau(self, tableau):
        """Writes every row through the register port."""
        for layer in range(LAYERS):
            for row in range(ROWS):
                for word in range(4):
                    address = tableau_address(layer, row, word)
                    self.reg_write(address, (tableau[layer][row] >> (32 * word)) & WORD_MASK)


class TwirlStream:
    # Blocks are made 16 at a time, because the stream form is far faster than stepping.
    CHUNK_BLOCKS = 16

    def __init__(self, seed, shot):
        self.seed = seed
        self.shot = shot
        self.bits = 0
        self.count = 0

    def block(self, index):
        needed = (index + 1) * FRAME_BITS
        if needed > self.count:
            self.count = needed + self.CHUNK_BLOCKS * FRAME_BITS
            self.bits = twirl_stream(self.seed, self.shot, self.count)
        return (self.bits >> (index * FRAME_BITS)) & FRAME_MASK


def tableau_address(layer, row, word):
    return (layer << 9) | (row << 2) | word


def split_tableau_address(address):
    return (address >> 9) & 0xF, (address >> 2) & 0x7F, address & 3


def check_register_access(address, data):
    if not 0 <= address <= ADDRESS_MASK:
        raise ValueError(f"register address {address:#x} is not 14 bits")
    if not 0 <= data <= WORD_MASK:
        raise ValueError(f"register data {data:#x} is not 32 bits")


# BATCH SHORTHAND
def run_batch(shots_per_tile, seed, layers, tableau):
    """Returns the correction words and the (x, z) snapshot of each shot."""
    model = PfpModel(shots_per_tile)
    model.load_tableau(tableau)
    model.reg_write(ADDRESS_SEED, seed)

    model.command(OPCODE_BATCH_START << 28)
    for layer in layers:
        model.command((OPCODE_LAYER << 28) | layer)
    model.command(OPCODE_BATCH_END << 28)

    if model.error:
        raise RuntimeError(f"model flagged error {model.error:#x} in a legal batch")

    snapshot = [model.snapshot_read(shot) for shot in range(model.shots)]
    return model.take_corrections(), snapshot
