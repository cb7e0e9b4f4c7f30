"""Register map: offsets, reset values, writable bits and where each register is copied."""

from collections import namedtuple

Register = namedtuple("Register", "name offset reset mask access copy")

ID_VALUE = 0x44504231


def register_table(revision=1):
    # PACKER_CTRL.SPLIT_ANY (bit 4) exists from the second revision on
    packer_mask = 0x13 if revision >= 2 else 0x3
    rows = [
        ("ID", 0x000, ID_VALUE, 0xFFFFFFFF, "ro", ""),
        ("LINK_CTRL", 0x004, 0x3, 0x3, "rw", "L"),
        ("PACKER_CTRL", 0x008, 0x0, packer_mask, "rw", "L"),
        ("HACTIVE", 0x00C, 3840, 0x1FFF, "rw", "LP"),
        ("VACTIVE", 0x010, 2160, 0xFFF, "rw", "P"),
        ("OUT_CTRL", 0x014, 0x5, 0xF, "rw", "LP"),
    ]
    for row in range(3):
        for column in range(3):
            rows.append(("MATRIX_%d%d" % (row, column), 0x020 + 4 * (3 * row + column),
                         0x1000 if row == column else 0, 0x3FFF, "rw", "L"))
    for index in range(3):
        rows.append(("IN_OFFSET_%d" % index, 0x044 + 4 * index, 0, 0xFFF, "rw", "L"))
    for index in range(3):
        rows.append(("OUT_OFFSET_%d" % index, 0x050 + 4 * index, 0, 0xFFF, "rw", "L"))
    rows += [
        ("TX_HTOTAL", 0x060, 550, 0xFFF, "rw", "P"),
        ("TX_HSYNC", 0x064, 11, 0xFFF, "rw", "P"),
        ("TX_HSTART", 0x068, 70, 0xFFF, "rw", "P"),
        ("TX_VTOTAL", 0x06C, 2250, 0xFFF, "rw", "P"),
        ("TX_VSYNC", 0x070, 10, 0xFFF, "rw", "P"),
        ("TX_VSYNC_START", 0x074, 2168, 0xFFF, "rw", "P"),
        ("START_ROWS", 0x078, 16, 0x1FF, "rw", "P"),
        ("ALN_CYCLES", 0x07C, 1024, 0xFFFF, "rw", "P"),
        ("STEER_CTRL", 0x080, 0x00200000, 0x01FF00F1, "rw", "P"),
        ("STATUS", 0x100, 0, 0x3FF, "w1c", ""),
        ("IRQ_EN", 0x104, 0, 0x3FF, "rw", ""),
        ("LINK_STATE", 0x108, 0, 0x1F, "ro", ""),
        ("MSA_MVID", 0x110, 0, 0xFFFFFF, "ro", ""),
        ("MSA_NVID", 0x114, 0, 0xFFFFFF, "ro", ""),
        ("MSA_TOTAL", 0x118, 0, 0xFFFFFFFF, "ro", ""),
        ("MSA_START", 0x11C, 0, 0xFFFFFFFF, "ro", ""),
        ("MSA_SYNC", 0x120, 0, 0xFFFFFFFF, "ro", ""),
        ("MSA_SIZE", 0x124, 0, 0xFFFFFFFF, "ro", ""),
        ("MSA_MISC", 0x128, 0, 0xFFFF, "ro", ""),
        ("PERF_PIXELS", 0x130, 0, 0xFFFFFFFF, "ro", ""),
        ("PERF_BUSY", 0x134, 0, 0xFFFFFFFF, "ro", ""),
    ]
    return [Register(*row) for row in rows]


REGISTERS = register_table()
BY_NAME = {register.name: register for register in REGISTERS}
BY_OFFSET = {register.offset: register for register in REGISTERS}

SPLIT_ANY = 1 << 4

STATUS_BITS = {"SYMBOL_ERR": 0xF, "DESKEW_FAIL": 1 << 4, "QUEUE_OVERFLOW": 1 << 5, "UNDERFLOW": 1 << 6,
               "MSA_NEW": 1 << 7, "LOCK_LOST": 1 << 8, "FRAME_START": 1 << 9}


def write_waits(address):
    """Wait states of a write: two for registers copied into the link or pixel domain."""
    register = BY_OFFSET.get(address & 0xFFC)
    if register is None:
        return None
    return 2 if register.copy else 0


def msa_registers(msa):
    return {
        "MSA_MVID": msa["mvid"],
        "MSA_NVID": msa["nvid"],
        "MSA_TOTAL": (msa["htotal"] << 16) | msa["vtotal"],
        "MSA_START": (msa["hstart"] << 16) | msa["vstart"],
        "MSA_SYNC": (msa["hsp"] << 31) | (msa["hsw"] << 16) | (msa["vsp"] << 15) | msa["vsw"],
        "MSA_SIZE": (msa["hwidth"] << 16) | msa["vheight"],
        "MSA_MISC": (msa["misc1"] << 8) | msa["misc0"],
    }
