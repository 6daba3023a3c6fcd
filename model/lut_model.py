TILES = 8
COLUMNS = 4
SLOTS = 8
ENTRIES = 8
ENTRY_BITS = 10
VALUE_BITS = 11
SUM_BITS = 14
ACC_BITS = 24
ACT_BITS = 64
RES_BITS = 96
BEATS_PER_BLOCK = TILES * SLOTS


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_rows(rows):
    if rows % 2 or not 4 <= rows <= 10:
        raise ValueError(f"ROWS must be even and within 4..10, got {rows}")


def lanes(rows):
    return (rows + 7) // 8


def idx_bits(rows):
    return 16 * rows * TILES


# TABLES

def table_entries(chunk):
    a0, a1, a2, a3 = chunk
    entries = []
    for entry in range(ENTRIES):
        signs = [-1 if entry >> bit & 1 else 1 for bit in range(3)]
        entries.append(a0 + signs[0] * a1 + signs[1] * a2 + signs[2] * a3)
    return entries


def pack_table(entries):
    word = 0
    for entry, value in enumerate(entries):
        word |= (value & 0x3FF) << (ENTRY_BITS * entry)
    return word


def unpack_table(word):
    return [wrap(word >> (ENTRY_BITS * entry), ENTRY_BITS) for entry in range(ENTRIES)]


# INDEX ENCODING

def index_from_signs(signs):
    sigma0, sigma1, sigma2, sigma3 = signs
    return sigma0 << 3 | (sigma3 ^ sigma0) << 2 | (sigma2 ^ sigma0) << 1 | (sigma1 ^ sigma0)


def signs_from_index(index):
    sigma0 = index >> 3 & 1
    return (sigma0,
            (index & 1) ^ sigma0,
            (index >> 1 & 1) ^ sigma0,
            (index >> 2 & 1) ^ sigma0)


# PE AND COLUMN

def pe_value(entries, index):
    negate = index >> 3 & 1
    entry = entries[index & 7] & ((1 << VALUE_BITS) - 1)
    mask = (1 << VALUE_BITS) - 1 if negate else 0
    return wrap((entry ^ mask) + negate, VALUE_BITS)


def column_sum(values, bits=SUM_BITS):
    total = 0
    for value in values:
        total = wrap(total + value, bits)
    return total


# BEAT PACKING

def pack_act(activations):
    word = 0
    for byte, value in enumerate(activations):
        word |= (value & 0xFF) << (8 * byte)
    return word


def unpack_act(word):
    return [wrap(word >> (8 * byte), 8) for byte in range(8)]


def idx_position(rows, tile, column, row):
    return 16 * rows * tile + 4 * rows * column + 4 * row


def pack_idx(indices, rows):
    word = 0
    for tile in range(TILES):
        for column in range(COLUMNS):
            for row in range(rows):
                index = indices[tile][column][row]
                word |= (index & 0xF) << idx_position(rows, tile, column, row)
    return word


def unpack_idx(word, rows):
    return [[[word >> idx_position(rows, tile, column, row) & 0xF
              for row in range(rows)]
             for column in range(COLUMNS)]
            for tile in range(TILES)]


def pack_res(sums):
    word = 0
    for column, value in enumerate(sums):
        word |= (value & 0xFFFFFF) << (24 * column)
    return word


def unpack_res(word):
    return [wrap(word >> (24 * column), ACC_BITS) for column in range(COLUMNS)]


# BLOCK LAYOUT

def act_beats_per_block(rows, ksteps):
    return ksteps * rows // 2


def idx_beats_per_block(ksteps, planes):
    return 8 * ksteps * planes


def block_chunks(beats, rows, ksteps):
    activations = []
    for beat in beats:
        activations.extend(unpack_act(beat))
    return [[activations[4 * (rows * kstep + row):4 * (rows * kstep + row) + 4]
             for row in range(rows)]
            for kstep in range(ksteps)]


def output_channel(tile, slot, column):
    return 32 * tile + 4 * slot + column


# ENGINE

def check_job(rows, planes, ksteps, blocks):
    check_rows(rows)
    if not 1 <= planes <= 4:
        raise ValueError(f"B must be within 1..4, got {planes}")
    if not 1 <= ksteps <= 0xFFFF:
        raise ValueError(f"K must be within 1..65535, got {ksteps}")
    if not 1 <= blocks <= 0xFFFF:
        raise ValueError(f"N must be within 1..65535, got {blocks}")


def run_block(act_beats, idx_beats, rows, planes, ksteps, acc):
    chunks = block_chunks(act_beats, rows, ksteps)
    tables = [[table_entries(chunk) for chunk in row_chunks] for row_chunks in chunks]
    drain = [[[None] * COLUMNS for _ in range(SLOTS)] for _ in range(TILES)]

    beat = 0
    for kstep in range(ksteps):
        for plane in range(planes):
            first = kstep == 0 and plane == 0
            last = kstep == ksteps - 1 and plane == planes - 1
            for slot in range(SLOTS):
                indices = unpack_idx(idx_beats[beat], rows)
                beat += 1
                for tile in range(TILES):
                    for column in range(COLUMNS):
                        values = [pe_value(tables[kstep][row], indices[tile][column][row])
                                  for row in range(rows)]
                        value = wrap(column_sum(values) << plane, ACC_BITS)
                        if last:
                            base = 0 if first else acc[tile][column][slot]
                            drain[tile][slot][column] = wrap(base + value, ACC_BITS)
                        elif first:
                            acc[tile][column][slot] = value
                        else:
                            acc[tile][column][slot] = wrap(acc[tile][column][slot] + value, ACC_BITS)

    return [pack_res(drain[tile][slot]) for tile in range(TILES) for slot in range(SLOTS)]


def run_job(act_beats, idx_beats, rows, planes, ksteps, blocks, acc=None):
    check_job(rows, planes, ksteps, blocks)
    act_count = act_beats_per_block(rows, ksteps)
    idx_count = idx_beats_per_block(ksteps, planes)
    if len(act_beats) != blocks * act_count:
        raise ValueError(f"expected {blocks * act_count} activation beats, got {len(act_beats)}")
    if len(idx_beats) != blocks * idx_count:
        raise ValueError(f"expected {blocks * idx_count} index beats, got {len(idx_beats)}")

    # Accumulators have no reset, so a caller may pass the state left by earlier work.
    if acc is None:
        acc = [[[0] * SLOTS for _ in range(COLUMNS)] for _ in range(TILES)]

    results = []
    for block in range(blocks):
        results.extend(run_block(act_beats[block * act_count:(block + 1) * act_count],
                                 idx_beats[block * idx_count:(block + 1) * idx_count],
                                 rows, planes, ksteps, acc))
    return results


# STIMULUS FROM WEIGHTS

def sign_grid(rows, planes, ksteps, make_signs):
    return [[[[[[make_signs() for _ in range(rows)]
                for _ in range(COLUMNS)]
               for _ in range(TILES)]
              for _ in range(SLOTS)]
             for _ in range(planes)]
            for _ in range(ksteps)]


def idx_beats_from_signs(signs, rows, planes, ksteps):
    """signs[kstep][plane][slot][tile][column][row] holds (sigma0..sigma3)."""
    beats = []
    for kstep in range(ksteps):
        for plane in range(planes):
            for slot in range(SLOTS):
                plane_signs = signs[kstep][plane][slot]
                indices = [[[index_from_signs(plane_signs[tile][column][row])
                             for row in range(rows)]
                            for column in range(COLUMNS)]
                           for tile in range(TILES)]
                beats.append(pack_idx(indices, rows))
    return beats


def act_beats_from_values(activations):
    return [pack_act(activations[8 * beat:8 * beat + 8]) for beat in range(len(activations) // 8)]


# THROUGHPUT

POPPABLE_AFTER = 2    # slot poppable from F + ROWS + 2
CREDIT_AFTER = 2      # credit back two cycles after tile 7's pop


def drain_stall(rows, ksteps, planes):
    # One pop a cycle bounds a block to 64 cycles, which ROWS + 60 only reaches at ROWS 4.
    return max(0, max(rows + 60, BEATS_PER_BLOCK) - 8 * ksteps * planes)


def block_period(rows, ksteps, planes):
    return 8 * ksteps * planes + drain_stall(rows, ksteps, planes)


def steady_throughput_pct(rows, ksteps, planes):
    return 100 * 8 * ksteps * planes // block_period(rows, ksteps, planes)


def schedule(rows, planes, ksteps, blocks):
    """Fire cycle of every index beat and decide cycle of every pop, with every
    source valid and the sink always ready."""
    check_job(rows, planes, ksteps, blocks)
    credit_cycle = [0] * SLOTS
    fires = []
    pops = []
    last_pop = -1
    cycle = 0
    for block in range(blocks):
        final_fire = [0] * SLOTS
        for kstep in range(ksteps):
            for plane in range(planes):
                for slot in range(SLOTS):
                    final = kstep == ksteps - 1 and plane == planes - 1
                    if final:
                        cycle = max(cycle, credit_cycle[slot])
                        final_fire[slot] = cycle
                    fires.append(cycle)
                    cycle += 1

        block_pops = []
        for tile in range(TILES):
            for slot in range(SLOTS):
                pop = max(last_pop + 1, final_fire[slot] + rows + POPPABLE_AFTER)
                block_pops.append(pop)
                last_pop = pop
                if tile == TILES - 1:
                    credit_cycle[slot] = pop + CREDIT_AFTER
        pops.append(block_pops)
    return fires, pops
