#!/usr/bin/env python3
# Casper-JPU reference model

DIMENSIONS = 4
FIELDS = 4
SLICES = 8
MACROS = 8
TABLE_ROWS = 4096

OKAY = 0
SLVERR = 2

CONTROL = 0x000
STATUS = 0x004
DIM_ENABLE = 0x008
OUTPUT_SELECT = 0x00C
RANGE_ERRORS = 0x010
IRQ_STATUS = 0x014
IRQ_ENABLE = 0x018

MASK32 = 0xFFFFFFFF


def field_low_address(dim, field):
    return 0x100 + 0x40 * dim + 8 * field


def field_high_address(dim, field):
    return 0x104 + 0x40 * dim + 8 * field


def field_enable_address(dim):
    return 0x120 + 0x40 * dim


def project_field_address(dim):
    return 0x124 + 0x40 * dim


def bist_result_address(slice_index, macro):
    return 0x800 + 0x40 * slice_index + 4 * macro


def id_slice(row_id):
    return row_id & 0x7


def id_in_range(row_id):
    return (row_id >> 12) & 0xF == 0


def record_code(record, field):
    return (record >> (16 * field)) & 0xFFFF


def make_record(codes):
    record = 0
    for field, code in enumerate(codes):
        record |= (code & 0xFFFF) << (16 * field)
    return record


def row_present(tkeep, row):
    return (tkeep >> (8 * row)) & 1 == 1


def row_ids(tdata, row):
    return [(tdata >> (64 * row + 16 * dim)) & 0xFFFF for dim in range(DIMENSIONS)]


def make_beat_data(ids_row0, ids_row1):
    data = 0
    for row, ids in enumerate((ids_row0, ids_row1)):
        for dim, row_id in enumerate(ids):
            data |= (row_id & 0xFFFF) << (64 * row + 16 * dim)
    return data


class OutputBeat:
    def __init__(self, lanes, last):
        self.lanes = lanes
        self.last = last

    @property
    def tdata(self):
        data = 0
        for lane, value in enumerate(self.lanes):
            data |= value << (64 * lane)
        return data

    @property
    def tkeep(self):
        keep = 0
        for lane in range(len(self.lanes)):
            keep |= 0xFF << (8 * lane)
        return keep

    def __eq__(self, other):
        return self.lanes == other.lanes and self.last == other.last

    def __repr__(self):
        return "OutputBeat(tkeep=%04x, tlast=%d, tdata=%032x)" % (self.tkeep, self.last, self.tdata)


class UnknownRecord(Exception):
    pass


class CasperModel:
    """Engine as seen at its ports, one accepted beat at a time."""

    def __init__(self):
        self.tables = {}
        self.reset()

    # Core reset: registers and counters, tables kept
    def reset(self):
        self.dim_enable = 0xF
        self.output_select = 0x10
        self.field_low = [[0] * FIELDS for _ in range(DIMENSIONS)]
        self.field_high = [[0xFFFF] * FIELDS for _ in range(DIMENSIONS)]
        self.field_enable = [0] * DIMENSIONS
        self.project_field = [0] * DIMENSIONS
        self.range_errors = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.bist_done = False
        self.bist_fail = False
        self.bist_results = [[0] * MACROS for _ in range(SLICES)]
        self.row_position = 0

    def load(self, dim, row_id, record):
        self.tables[(dim, row_id & 0xFFF)] = record & 0xFFFFFFFFFFFFFFFF

    def record(self, dim, row_id):
        key = (dim, row_id & 0xFFF)
        if key not in self.tables:
            raise UnknownRecord("dimension %d row %03x was never loaded" % key)
        return self.tables[key]

    # Predicate and projection of one enabled, in-range lookup
    def lookup(self, dim, row_id):
        record = self.record(dim, row_id)
        passed = True
        for field in range(FIELDS):
            if (self.field_enable[dim] >> field) & 1:
                code = record_code(record, field)
                if code < self.field_low[dim][field] or code > self.field_high[dim][field]:
                    passed = False
        return passed, record_code(record, self.project_field[dim])

    def row_result(self, ids):
        survive = True
        codes = [0] * DIMENSIONS
        errors = 0
        for dim in range(DIMENSIONS):
            if not (self.dim_enable >> dim) & 1:
                continue
            if not id_in_range(ids[dim]):
                errors += 1
                survive = False
                continue
            passed, code = self.lookup(dim, ids[dim])
            codes[dim] = code
            if not passed:
                survive = False
        return survive, codes, errors

    # Accept one in_ beat; returns the out_ beat it causes, if any
    def beat(self, tdata, tkeep, tlast):
        lanes = []
        for row in range(2):
            if not row_present(tkeep, row):
                continue
            position = self.row_position
            self.row_position = (self.row_position + 1) & MASK32
            survive, codes, errors = self.row_result(row_ids(tdata, row))
            self.range_errors = min(self.range_errors + errors, MASK32)
            if survive:
                first = codes[self.output_select & 0x3]
                second = codes[(self.output_select >> 4) & 0x3]
                lanes.append(position | (first << 32) | (second << 48))
        if tlast:
            self.row_position = 0
        if lanes or tlast:
            return OutputBeat(lanes, bool(tlast))
        return None

    def draining(self, address, data):
        address &= 0xFFC
        if address in (DIM_ENABLE, OUTPUT_SELECT):
            return True
        if address == CONTROL:
            return data & 1 == 1
        return self.field_register(address) is not None

    def field_register(self, address):
        if address < 0x100 or address >= 0x200:
            return None
        dim = (address - 0x100) >> 6
        word = ((address - 0x100) >> 2) & 0xF
        if word < 8:
            return ("high" if word & 1 else "low", dim, word >> 1)
        if word == 8:
            return ("enable", dim, None)
        if word == 9:
            return ("project", dim, None)
        return None

    def write(self, address, data):
        address &= 0xFFC
        data &= MASK32
        if address == CONTROL:
            if data & 1:
                self.run_bist()
        elif address == DIM_ENABLE:
            self.dim_enable = data & 0xF
        elif address == OUTPUT_SELECT:
            self.output_select = data & 0x33
        elif address == RANGE_ERRORS:
            self.range_errors = 0
        elif address == IRQ_STATUS:
            self.irq_status &= ~data & 0x1
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0x1
        else:
            register = self.field_register(address)
            if register is not None:
                kind, dim, field = register
                if kind == "low":
                    self.field_low[dim][field] = data & 0xFFFF
                elif kind == "high":
                    self.field_high[dim][field] = data & 0xFFFF
                elif kind == "enable":
                    self.field_enable[dim] = data & 0xF
                else:
                    self.project_field[dim] = data & 0x3
        return OKAY

    # Read while the engine is idle and no BIST runs
    def read(self, address):
        address &= 0xFFC
        if address == STATUS:
            return 0x1 | (0x4 if self.bist_fail else 0) | (0x8 if self.bist_done else 0)
        if address == DIM_ENABLE:
            return self.dim_enable
        if address == OUTPUT_SELECT:
            return self.output_select
        if address == RANGE_ERRORS:
            return self.range_errors
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if 0x800 <= address < 0xA00 and (address & 0x3F) < 4 * MACROS:
            return self.bist_results[(address - 0x800) >> 6][(address & 0x3F) >> 2]
        register = self.field_register(address)
        if register is not None:
            kind, dim, field = register
            if kind == "low":
                return self.field_low[dim][field]
            if kind == "high":
                return self.field_high[dim][field]
            if kind == "enable":
                return self.field_enable[dim]
            return self.project_field[dim]
        return 0

    def irq(self):
        return self.irq_status & self.irq_enable & 1 == 1

    # BIST on good macros leaves every table at zero
    def run_bist(self):
        for dim in range(DIMENSIONS):
            for row_id in range(TABLE_ROWS):
                self.tables[(dim, row_id)] = 0
        self.bist_results = [[0] * MACROS for _ in range(SLICES)]
        self.bist_fail = False
        self.bist_done = True
        self.irq_status |= 1

    def fail_macro(self, slice_index, macro, address):
        self.bist_results[slice_index][macro] = (1 << 31) | (address & 0xFF)
        self.bist_fail = True


def self_test():
    model = CasperModel()
    model.load(0, 0x008, make_record([5, 6, 7, 8]))
    model.load(1, 0x010, make_record([1, 2, 3, 4]))
    model.load(2, 0x018, make_record([9, 9, 9, 9]))
    model.load(3, 0x020, make_record([0x100, 0x200, 0x300, 0x400]))
    ids = [0x008, 0x010, 0x018, 0x020]
    out = model.beat(make_beat_data(ids, ids), 0x0101, 0)
    expected_lane = lambda position: position | (0x5 << 32) | (0x1 << 48)
    assert out == OutputBeat([expected_lane(0), expected_lane(1)], False), out
    model.write(field_enable_address(0), 0x1)
    model.write(field_low_address(0, 0), 6)
    out = model.beat(make_beat_data(ids, ids), 0x0100, 1)
    assert out == OutputBeat([], True), out
    assert model.row_position == 0
    model.write(DIM_ENABLE, 0x7)
    out = model.beat(make_beat_data([0x008, 0x010, 0x018, 0xFFFF], ids), 0x0001, 0)
    assert out is None
    model.write(field_low_address(0, 0), 0)
    out = model.beat(make_beat_data(ids, [0x008, 0x010, 0x018, 0xFFFF]), 0x0100, 0)
    assert out == OutputBeat([expected_lane(1)], False), out
    assert model.range_errors == 0
    model.write(DIM_ENABLE, 0xF)
    out = model.beat(make_beat_data([0x1008, 0x010, 0x018, 0x020], ids), 0x0101, 0)
    assert out == OutputBeat([expected_lane(3)], False), out
    assert model.read(RANGE_ERRORS) == 1
    assert model.read(0x12C) == 0 and model.read(0x820) == 0
    print("casper_model self-test passed")


if __name__ == "__main__":
    self_test()
