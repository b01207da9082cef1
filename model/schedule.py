"""Fixed schedule of a window and the two crossbars."""

CYCLES = 768
FRAME = 32
RING_WORDS = 192
IDLE_EDGES = 224

# edges from X
COMBINE = 36
FOLD_WRITE_LOW = 38
FOLD_WRITE_HIGH = 40
MIRROR_CLEAR = 40
FIRST_TURN = 42
FAIL_CHECK = 176
ENTRY_CHECK = 188
READOUT = 189
OUTPUT = 190
FULL_BUSY = 190

RESERVED_OFFSETS = (6, 8)
DELTA_WINDOW = range(1, 9)      # E5 to E12 as offsets from E4
FLIP_WINDOW = range(1, 13)      # E5 to E16


def delta_tile(bank, g):
    """Tile whose port reaches the bank's delta register at an edge with G = g."""
    return (bank % 8 - g - g // FRAME) % 8


def flip_macros(tile, g):
    """(set, macro) reached by ports 0 and 1 of a tile at an edge with G = g."""
    column = tile + 2 * ((g % 12) // 3)
    return (g % 3, column % 8), ((g + 2) % 3, (column + 1) % 8)


def ring_location(g):
    """(set, address) of stream word g."""
    return g % 3, (g % RING_WORDS) // 3


def _delta_send_table():
    # table[g][tile][bank]: offset of the send edge from an E4 with G = g, 0 if none
    table = []
    for g in range(CYCLES):
        per_tile = [[0] * 32 for _ in range(8)]
        for offset in DELTA_WINDOW:
            send = (g + offset) % CYCLES
            if (send + 2) % FRAME in RESERVED_OFFSETS:
                continue
            for bank in range(32):
                tile = delta_tile(bank, send)
                if per_tile[tile][bank] == 0:
                    per_tile[tile][bank] = offset
        table.append(per_tile)
    return table


def _flip_send_table():
    # table[g][tile][8 set + macro]: offset of the send edge from an E4 with G = g
    table = []
    for g in range(CYCLES):
        per_tile = [[0] * 24 for _ in range(8)]
        for offset in FLIP_WINDOW:
            send = (g + offset) % CYCLES
            for tile in range(8):
                for port, (codeword_set, macro) in enumerate(flip_macros(tile, send)):
                    if per_tile[tile][8 * codeword_set + macro] == 0:
                        per_tile[tile][8 * codeword_set + macro] = offset
        table.append(per_tile)
    return table


DELTA_SEND = _delta_send_table()
FLIP_SEND = _flip_send_table()
