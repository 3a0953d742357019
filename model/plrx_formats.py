# ------------------------------------------------------------------------------
# plrx_formats.py
# Channel words, stream words and hex files
# ------------------------------------------------------------------------------
import plrx_codes as codes

WORDS_PER_BLOCK = 60
LAST_KEEP = 0b0111

# ------------------------------------------------------------------------------
# Channel RAM word
# ------------------------------------------------------------------------------
def channel_word(map_byte, w_real, w_imag):
    return ((map_byte & 0xFF) << 40) | ((w_imag & 0xFFFFF) << 20) | (w_real & 0xFFFFF)


def channel_fields(word):
    def signed20(value):
        return value - (1 << 20) if value & (1 << 19) else value

    return (word >> 40) & 0xFF, signed20(word & 0xFFFFF), signed20((word >> 20) & 0xFFFFF)


# ------------------------------------------------------------------------------
# Output stream
# ------------------------------------------------------------------------------
def stream_words(data, phase, error):
    """60 stream words of one block as (data, keep, phase, last, error)."""
    data = [int(byte) for byte in data]
    if len(data) != codes.RS_K:
        raise ValueError("a block carries 239 bytes")
    words = []
    for index in range(WORDS_PER_BLOCK):
        chunk = data[4 * index:4 * index + 4]
        value = 0
        for lane, byte in enumerate(chunk):
            value |= byte << (8 * lane)
        keep = (1 << len(chunk)) - 1
        last = index == WORDS_PER_BLOCK - 1
        words.append((value, keep, phase, int(last), int(bool(error))))
    return words


def stream_unpack(words):
    """Bytes of a block back from its stream words, honouring dec_keep."""
    data = []
    for value, keep, _, _, _ in words:
        for lane in range(4):
            if keep >> lane & 1:
                data.append((value >> (8 * lane)) & 0xFF)
    return data


def stream_hex(word):
    # {error, last, phase[1:0], keep[3:0], data[31:0]}
    value, keep, phase, last, error = word
    return (error << 39) | (last << 38) | ((phase & 3) << 36) | ((keep & 0xF) << 32) | (value & 0xFFFFFFFF)


# ------------------------------------------------------------------------------
# Hex files for $readmemh
# ------------------------------------------------------------------------------
def write_hex(path, values, digits, comments=None):
    with open(path, "w") as handle:
        for index, value in enumerate(values):
            line = f"{int(value):0{digits}x}"
            if comments:
                line += f"  // {comments[index]}"
            handle.write(line + "\n")
