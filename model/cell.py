import zlib

CELL_BITS = 256
CRC_LSB = 224
HDR_CLASS_BIT = 10
HDR_OUTPUT_LSB = 11
HDR_INPUT_LSB = 14
PAYLOAD_LSB = 17
TAG_BITS = 32

BODY_MASK = (1 << CRC_LSB) - 1
PAYLOAD_BITS = CRC_LSB - PAYLOAD_LSB


def crc_of(cell):
    return zlib.crc32((cell & BODY_MASK).to_bytes(CRC_LSB // 8, "little"))


def crc_good(cell):
    return cell >> CRC_LSB == crc_of(cell)


def with_crc(cell):
    body = cell & BODY_MASK
    return body | crc_of(body) << CRC_LSB


def group_of(cell):
    return cell & 0x3FF


def class_of(cell):
    return cell >> HDR_CLASS_BIT & 1


def output_of(cell):
    return cell >> HDR_OUTPUT_LSB & 7


def input_of(cell):
    return cell >> HDR_INPUT_LSB & 7


def tag_of(cell):
    return cell >> PAYLOAD_LSB & ((1 << TAG_BITS) - 1)


def make_cell(group, cell_class, tag, noise=0):
    payload = (noise << TAG_BITS | tag) & ((1 << PAYLOAD_BITS) - 1)
    body = group & 0x3FF | (cell_class & 1) << HDR_CLASS_BIT | payload << PAYLOAD_LSB
    return with_crc(body)


def rewrite(cell, output, source):
    field_mask = 0x3F << HDR_OUTPUT_LSB
    body = cell & BODY_MASK & ~field_mask
    body |= (output & 7) << HDR_OUTPUT_LSB | (source & 7) << HDR_INPUT_LSB
    return with_crc(body)
