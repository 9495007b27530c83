INKS = 6
MAX_ENTRIES = 12
MAX_LINE = 2048

# REGISTER MAP
CTRL = 0x00
APPLY = 0x01
STATUS = 0x02
LINE_LENGTH = 0x04
ENTRY_ENABLE = 0x05
LOW_CMYK = 0x06
LOW_LIGHT = 0x07
HIGH_CMYK = 0x08
HIGH_LIGHT = 0x09
ENTRY_BASE = 0x10

STATUS_APPLY_PENDING = 1 << 0
STATUS_APPLY_REFUSED = 1 << 1
STATUS_FLAG_ERROR = 1 << 2
STATUS_STAGING_LOCKED = 1 << 3
STATUS_DROPPING = 1 << 4
STATUS_STICKY = STATUS_APPLY_REFUSED | STATUS_FLAG_ERROR | STATUS_STAGING_LOCKED


def entry_cmyk(k):
    return ENTRY_BASE + 2 * k


def entry_light(k):
    return ENTRY_BASE + 2 * k + 1


def is_staging(addr):
    return LINE_LENGTH <= addr <= HIGH_LIGHT or ENTRY_BASE <= addr < ENTRY_BASE + 2 * MAX_ENTRIES


def weighted(m, e):
    return (m * e + 4) >> 3


def unpack_inks(word):
    return [(word >> (8 * i)) & 0xFF for i in range(INKS)]


def pack_inks(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFF) << (8 * i)
    return word


class Config:
    def __init__(self):
        self.line_length = MAX_LINE
        self.entry_enable = 0
        self.low = [0] * INKS
        self.high = [255] * INKS
        self.color = [[0] * INKS for _ in range(MAX_ENTRIES)]
        self.code = [0] * MAX_ENTRIES

    def copy(self):
        other = Config()
        other.line_length = self.line_length
        other.entry_enable = self.entry_enable
        other.low = list(self.low)
        other.high = list(self.high)
        other.color = [list(row) for row in self.color]
        other.code = list(self.code)
        return other

    def words(self):
        """Register writes that load this configuration, in address order."""
        low = pack_inks(self.low)
        high = pack_inks(self.high)
        writes = [
            (LINE_LENGTH, self.line_length),
            (ENTRY_ENABLE, self.entry_enable),
            (LOW_CMYK, low & 0xFFFFFFFF),
            (LOW_LIGHT, low >> 32),
            (HIGH_CMYK, high & 0xFFFFFFFF),
            (HIGH_LIGHT, high >> 32),
        ]
        for k in range(MAX_ENTRIES):
            color = pack_inks(self.color[k])
            writes.append((entry_cmyk(k), color & 0xFFFFFFFF))
            writes.append((entry_light(k), (color >> 32) | (self.code[k] << 16)))
        return writes


class Regulus:
    """Transaction model: register accesses and accepted pixels, in the order the block sees them."""

    def __init__(self, n_comb=10):
        assert 8 <= n_comb <= MAX_ENTRIES
        self.n_comb = n_comb
        self.reset_pixel()

    # RESET

    def reset_pixel(self):
        self.staging = Config()
        self.working = Config()
        self.enable = False
        self.apply_pending = False
        self.apply_refused = False
        self.flag_error = False
        self.staging_locked = False
        # After a pixel reset the block drops pixels until a sof, while the
        # reset value of STATUS reads DROPPING as 0. The bit is left
        # unchecked until the first write that sets ENABLE.
        self.dropping = True
        self.dropping_known = False
        # Whether a dropped pixel sets FLAG_ERROR is not specified.
        self.flag_error_known = True
        self.page_running = False
        self._flush()

    def _flush(self):
        self.line = 0
        self.index = 0
        self.feedback = [0] * INKS
        self.previous_errors = None
        self.current_errors = [None] * MAX_LINE

    # REGISTERS

    def _entry_implemented(self, addr):
        return (addr - ENTRY_BASE) // 2 < self.n_comb

    def reg_write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == CTRL:
            self._write_ctrl(data & 1)
        elif addr == APPLY:
            if data & 1:
                self._apply()
        elif addr == STATUS:
            if data & STATUS_APPLY_REFUSED:
                self.apply_refused = False
            if data & STATUS_FLAG_ERROR:
                self.flag_error = False
                self.flag_error_known = True
            if data & STATUS_STAGING_LOCKED:
                self.staging_locked = False
        elif is_staging(addr):
            if addr >= ENTRY_BASE and not self._entry_implemented(addr):
                return
            if self.apply_pending:
                self.staging_locked = True
                return
            self._write_staging(addr, data)

    def _write_staging(self, addr, data):
        stage = self.staging
        if addr == LINE_LENGTH:
            stage.line_length = data & 0xFFF
        elif addr == ENTRY_ENABLE:
            stage.entry_enable = data & ((1 << self.n_comb) - 1)
        elif addr in (LOW_CMYK, LOW_LIGHT, HIGH_CMYK, HIGH_LIGHT):
            target = stage.low if addr in (LOW_CMYK, LOW_LIGHT) else stage.high
            first = 0 if addr in (LOW_CMYK, HIGH_CMYK) else 4
            count = 4 if first == 0 else 2
            for i in range(count):
                target[first + i] = (data >> (8 * i)) & 0xFF
        else:
            k = (addr - ENTRY_BASE) // 2
            if (addr - ENTRY_BASE) % 2 == 0:
                for i in range(4):
                    stage.color[k][i] = (data >> (8 * i)) & 0xFF
            else:
                stage.color[k][4] = data & 0xFF
                stage.color[k][5] = (data >> 8) & 0xFF
                stage.code[k] = (data >> 16) & 0xFFF

    def _write_ctrl(self, enable):
        if enable and not self.enable:
            self.dropping = True
            self.dropping_known = True
        if not enable and self.enable:
            # The bench waits for the pipeline to drain before it looks.
            self.page_running = False
            if self.apply_pending:
                self._copy()
        self.enable = bool(enable)

    def staging_refused(self):
        stage = self.staging
        if stage.entry_enable & ((1 << self.n_comb) - 1) == 0:
            return True
        if not 1 <= stage.line_length <= MAX_LINE:
            return True
        return any(stage.low[i] > stage.high[i] for i in range(INKS))

    def _apply(self):
        if self.apply_pending:
            return
        if self.staging_refused():
            self.apply_refused = True
            return
        self.apply_refused = False
        self.apply_pending = True
        if not self.page_running:
            self._copy()

    def _copy(self):
        self.working = self.staging.copy()
        self.apply_pending = False

    def reg_read(self, addr):
        """Returns (value, mask of the bits that the specification fixes)."""
        mask = 0xFFFFFFFF
        if addr == CTRL:
            return int(self.enable), mask
        if addr == STATUS:
            value = self.n_comb << 8
            value |= STATUS_APPLY_PENDING if self.apply_pending else 0
            value |= STATUS_APPLY_REFUSED if self.apply_refused else 0
            value |= STATUS_FLAG_ERROR if self.flag_error else 0
            value |= STATUS_STAGING_LOCKED if self.staging_locked else 0
            value |= STATUS_DROPPING if self.dropping else 0
            if not self.dropping_known:
                mask &= ~STATUS_DROPPING
            if not self.flag_error_known:
                mask &= ~STATUS_FLAG_ERROR
            return value, mask
        if not is_staging(addr):
            return 0, mask
        if addr >= ENTRY_BASE and not self._entry_implemented(addr):
            return 0, mask
        for word_addr, word in self.staging.words():
            if word_addr == addr:
                if addr == ENTRY_ENABLE:
                    word &= (1 << self.n_comb) - 1
                return word, mask
        raise AssertionError(addr)

    # PIXELS

    def pixel(self, data, sol, eol, sof):
        """One accepted pixel; returns (code, sol, eol, sof) or None when dropped."""
        assert self.enable
        if sof:
            self.dropping = False
            if self.apply_pending:
                self._copy()
            self.page_running = True
            self._flush()
        elif self.dropping:
            self.flag_error_known = False
            return None
        assert self.page_running

        config = self.working
        length = config.line_length
        assert config.entry_enable & ((1 << self.n_comb) - 1), "no enabled entry"
        line = self.line
        j = self.index
        first = j == 0
        last = j == length - 1
        if bool(sol) != first or bool(eol) != last:
            self.flag_error = True
        x = j if line % 2 == 0 else length - 1 - j

        down = self._down_error(x, first, length)
        values = unpack_inks(data)
        corrected = []
        for i in range(INKS):
            total = 2 * values[i] + down[i] + self.feedback[i]
            rounded = (total + 1) >> 1
            corrected.append(min(max(rounded, config.low[i]), config.high[i]))

        winner = self._nearest(corrected, config)
        error = [corrected[i] - config.color[winner][i] for i in range(INKS)]
        self.current_errors[x] = error
        result = (config.code[winner], first, last, first and line == 0)

        if last:
            self.feedback = [weighted(5, e) for e in error]
            self.previous_errors = self.current_errors
            self.current_errors = [None] * MAX_LINE
            self.line += 1
            self.index = 0
        else:
            self.feedback = [weighted(7, e) for e in error]
            self.index += 1
        return result

    def _down_error(self, x, first, length):
        if self.line == 0:
            return [0] * INKS
        errors = self.previous_errors
        direction = 1 if (self.line - 1) % 2 == 0 else -1
        down = [0] * INKS
        for i in range(INKS):
            total = 0
            ahead = x + direction
            behind = x - direction
            if 0 <= ahead < length:
                total += weighted(3, errors[ahead][i])
            if not first:
                total += weighted(5, errors[x][i])
            if 0 <= behind < length:
                total += weighted(1, errors[behind][i])
            assert -288 <= total <= 288
            down[i] = total
        return down

    def _nearest(self, corrected, config):
        best = None
        winner = None
        for k in range(self.n_comb):
            if not (config.entry_enable >> k) & 1:
                continue
            distance = sum((corrected[i] - config.color[k][i]) ** 2 for i in range(INKS))
            assert distance <= 390150
            if best is None or distance < best:
                best = distance
                winner = k
        return winner
