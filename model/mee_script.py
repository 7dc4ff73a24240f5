"""Testbench scripts for Epsomite-MEE"""

import random

import mee_model as model

OP_END = 0x00
OP_PRINT = 0x01
OP_WAIT = 0x02
OP_DRAIN = 0x03
OP_WAIT_LINE = 0x04
OP_NOC_MODE = 0x05
OP_MEM_MODE = 0x06
OP_WATCHDOG = 0x07
OP_OUTSTANDING = 0x08
OP_ACCEPTED = 0x09
OP_CFG_WRITE = 0x10
OP_CFG_READ = 0x11
OP_CFG_POLL = 0x12
OP_CFG_LATENCY = 0x13
OP_CFG_SAVE = 0x14
OP_CFG_DELTA = 0x15
OP_NOC_WRITE = 0x20
OP_NOC_READ = 0x21
OP_OLD_LINE = 0x22
OP_MEM_FLIP = 0x30
OP_MEM_SAVE = 0x31
OP_MEM_RESTORE = 0x32
OP_MEM_CHECK = 0x33
OP_MEM_ERROR = 0x34
OP_MEM_HOLD = 0x35
OP_RESET = 0x40
OP_WAIT_RESET = 0x41
OP_IRQ = 0x50
OP_MARK = 0x60

F_SHADOW = 1 << 0
F_NO_D2D = 1 << 1
F_ANY_RESP = 1 << 2
F_ANY_DATA = 1 << 3
F_HOLD = 1 << 4
F_EITHER = 1 << 5
F_AFTER = 1 << 6

# Control read flags
C_MAY_CUT = 1 << 0
C_ALTERNATIVE = 1 << 1
C_AFTER_WRITE = 1 << 2

# Register offsets
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
LATENCY = 0x014
OVERFLOW_PAGE = 0x018
KEY_CONTROL = 0x01C
KEY_DATA = 0x020
INIT_CONTROL = 0x040
KEY_VALID_LO = 0x044
KEY_VALID_HI = 0x048
COUNT_READS = 0x050
COUNT_WRITES = 0x054
COUNT_MISSES = 0x058
COUNT_FAILS = 0x05C
ID_VALUE = 0x4D454501


def region_register(number, offset):
    return 0x100 + 0x20 * number + offset


BASE_LO, BASE_HI, META_LO, META_HI, CONFIG, ROOT_LO, ROOT_HI = 0x00, 0x04, 0x08, 0x0C, 0x10, 0x18, 0x1C


class Script:
    def __init__(self, name):
        self.name = name
        self.words = []

    def word(self, op, flags=0, ident=0, addr=0, arg0=0, arg1=0, data=0):
        value = (op << 632) | (flags << 624) | (ident << 616) | ((addr & ((1 << 40) - 1)) << 576) \
            | ((arg0 & 0xFFFFFFFF) << 544) | ((arg1 & 0xFFFFFFFF) << 512) | (data & ((1 << 512) - 1))
        self.words.append(value)

    def print(self, text):
        raw = text.encode()[:64]
        self.word(OP_PRINT, data=int.from_bytes(raw.rjust(64, b"\0"), "big"))

    def wait(self, cycles, random_length=False):
        self.word(OP_WAIT, flags=1 if random_length else 0, arg0=cycles)

    def drain(self):
        self.word(OP_DRAIN)

    def wait_line(self, address):
        self.word(OP_WAIT_LINE, addr=address)

    def outstanding(self, count):
        self.word(OP_OUTSTANDING, arg0=count)

    def accepted(self, count):
        """Check the requests that the engine has accepted and not yet answered"""
        self.word(OP_ACCEPTED, arg0=count)

    def noc_mode(self, gaps=False, w_early=False, random_ready=False, ar_gap=0):
        self.word(OP_NOC_MODE, arg0=int(gaps) | int(w_early) << 1 | int(random_ready) << 2 | ar_gap << 8)

    def mem_mode(self, reorder=False, random_ready=False, read=(2, 2), write=(2, 2), w_ready=0, w_stall=(0, 0)):
        """w_ready takes W in that percentage of cycles; w_stall=(beat, cycles) holds W after that beat of a line"""
        arg0 = int(reorder) | int(random_ready) << 1 | w_ready << 8 | w_stall[0] << 16 | w_stall[1] << 24
        self.word(OP_MEM_MODE, arg0=arg0, arg1=read[0] | read[1] << 16, data=write[0] | write[1] << 16)

    def watchdog(self, cycles):
        self.word(OP_WATCHDOG, arg0=cycles)

    def cfg_write(self, offset, value, strobes=0xF, may_cut=False):
        self.word(OP_CFG_WRITE, flags=int(may_cut), addr=offset, arg0=value, arg1=strobes)

    def cfg_read(self, offset, expect, mask=0xFFFFFFFF, alternative=None, may_cut=False, after_write=False):
        """With after_write, expect the value if the last control write took effect and the alternative if not"""
        flags = (C_MAY_CUT if may_cut else 0) | (C_ALTERNATIVE if alternative is not None else 0) \
            | (C_AFTER_WRITE if after_write else 0)
        self.word(OP_CFG_READ, flags=flags, addr=offset, arg0=expect, arg1=mask, data=alternative or 0)

    def cfg_poll(self, offset, expect, mask, polls=100000):
        self.word(OP_CFG_POLL, addr=offset, arg0=expect, arg1=mask, data=polls)

    def cfg_latency(self, bound=0):
        self.word(OP_CFG_LATENCY, arg0=bound)

    def cfg_save(self, offset, slot):
        self.word(OP_CFG_SAVE, addr=offset, arg0=slot)

    def cfg_delta(self, offset, slot, delta):
        self.word(OP_CFG_DELTA, addr=offset, arg0=slot, arg1=delta)

    def request(self, op, ident, address, key, data, resp, flags, length=3, size=4, burst=1, bad_beat=0xFF,
                bad_strobes=0xFFFF, hold=None):
        """A read with hold=(writes, delay) waits until delay cycles after the last beat of the given write"""
        arg0 = key | length << 6 | size << 14 | burst << 17 | resp << 19
        arg1 = bad_strobes | bad_beat << 16
        if hold is not None:
            flags |= F_HOLD
            arg1 = hold[0] | hold[1] << 8
        self.word(op, flags=flags, ident=ident, addr=address, arg0=arg0, arg1=arg1, data=data)

    def old_line(self, data):
        self.word(OP_OLD_LINE, data=data)

    def mem_flip(self, address, bit):
        self.word(OP_MEM_FLIP, addr=address, arg0=bit)

    def mem_save(self, slot, address, beats):
        self.word(OP_MEM_SAVE, addr=address, arg0=slot, arg1=beats)

    def mem_restore(self, slot):
        self.word(OP_MEM_RESTORE, arg0=slot)

    def mem_check(self, address, value):
        self.word(OP_MEM_CHECK, addr=address, data=value)

    def mem_error(self, address, channel, count=1):
        self.word(OP_MEM_ERROR, addr=address, arg0=0 if channel == "R" else 1, arg1=count)

    def mem_hold(self, address=None, ident=None):
        """Hold the next data read of a line, or of the d2d ID of an entry, until mem_release"""
        if address is not None:
            self.word(OP_MEM_HOLD, addr=address, arg0=1)
        else:
            self.word(OP_MEM_HOLD, ident=ident, arg0=2)

    def mem_release(self):
        self.word(OP_MEM_HOLD, arg0=0)

    def reset(self, core, control, length, delay=None):
        self.word(OP_RESET, flags=0 if delay is None else 1, arg0=int(core) | int(control) << 1, arg1=length,
                  data=delay or 0)

    def wait_reset(self):
        self.word(OP_WAIT_RESET)

    def irq(self, value):
        self.word(OP_IRQ, arg0=value)

    def mark(self, what):
        self.word(OP_MARK, arg0=what)

    def write_waits(self, bound):
        """Check every write's wait from AW to B against the bound until write_waits_end"""
        self.word(OP_MARK, arg0=5, arg1=bound)

    def write_waits_end(self):
        self.word(OP_MARK, arg0=6)

    def end(self):
        self.word(OP_END)

    def save(self, path, generator):
        with open(path, "w") as handle:
            handle.write("// Generated by %s for the run test=%s; regenerate with tests/bench/gen.sh\n"
                         % (generator, self.name))
            for value in self.words:
                handle.write("%0160x\n" % value)


class Bench:
    """Drives the script and the reference model together"""

    def __init__(self, name, seed=1):
        self.script = Script(name)
        self.engine = model.Engine()
        self.random = random.Random(seed)
        self.expected_irq = 0
        self.quiet_lines = set()

    def settle(self, address, quiet):
        """Wait on a line around a request that must cause no d2d transfer of it"""
        line = address >> 6
        if quiet or line in self.quiet_lines:
            self.script.wait_line(address)
        if quiet:
            self.quiet_lines.add(line)
        else:
            self.quiet_lines.discard(line)

    # progress and waits
    def step(self, text):
        self.script.print(text)

    def drain(self):
        self.script.drain()

    # control registers
    def write_key(self, key_id, key=None):
        if key is None:
            key = model.Key(self.random.getrandbits(128), self.random.getrandbits(64))
        value = key.value256()
        for i in range(8):
            self.script.cfg_write(KEY_DATA + 4 * i, (value >> (32 * i)) & 0xFFFFFFFF)
        self.script.cfg_write(KEY_CONTROL, key_id | 1 << 31)
        self.engine.write_key(key_id, key)
        return key

    def check_key_valid(self):
        bits = sum(1 << k for k in self.engine.key_valid)
        self.script.cfg_read(KEY_VALID_LO, bits & 0xFFFFFFFF)
        self.script.cfg_read(KEY_VALID_HI, bits >> 32)

    def set_region(self, number, base, meta, levels, valid=True):
        region = self.engine.regions[number]
        region.base, region.meta, region.levels, region.valid, region.ready = base, meta, levels, valid, False
        self.script.cfg_write(region_register(number, BASE_LO), base & 0xFFFFF000)
        self.script.cfg_write(region_register(number, BASE_HI), (base >> 32) & 0xFF)
        self.script.cfg_write(region_register(number, META_LO), meta & 0xFFFFF000)
        self.script.cfg_write(region_register(number, META_HI), (meta >> 32) & 0xFF)
        self.script.cfg_write(region_register(number, CONFIG), levels | (int(valid) << 8))

    def initialise(self, number, check=True):
        self.script.cfg_write(INIT_CONTROL, number | 1 << 31)
        self.script.cfg_poll(region_register(number, CONFIG), 1 << 9, 1 << 9)
        self.engine.initialise(number)
        region = self.engine.regions[number]
        self.script.cfg_read(region_register(number, ROOT_LO), region.root & 0xFFFFFFFF)
        self.script.cfg_read(region_register(number, ROOT_HI), region.root >> 32)
        if check:
            self.check_record(number, region.levels - 1, 0)
            self.check_record(number, 0, 0)
            self.check_record(number, 0, (region.size() >> 12) - 1)

    def enable(self, on=True, quiesce=False, read_back=True):
        self.engine.enable = on
        self.script.cfg_write(CONTROL, int(on) | int(quiesce) << 1)
        if read_back:
            self.script.cfg_read(CONTROL, int(on) | int(quiesce) << 1)

    def check_irq_status(self, clear=True):
        self.script.cfg_read(IRQ_STATUS, self.engine.irq_status)
        if clear:
            self.script.cfg_write(IRQ_STATUS, 0xFF)
            self.script.cfg_read(IRQ_STATUS, 0)
            self.engine.irq_status = 0

    # NoC requests
    def new_id(self):
        return self.random.randrange(256)

    def write(self, address, key_id, data=None, ident=None, legal=True, length=3, size=4, burst=1,
              bad_beat=0xFF, bad_strobes=0xFFFF, drop_data=False, drop_mac=False, fill_error=False, flags=0):
        if data is None:
            data = self.random.getrandbits(512)
        if ident is None:
            ident = self.new_id()
        resp = self.engine.write(address, key_id, data, legal, drop_data, drop_mac, fill_error)
        before_memory = resp == model.SLVERR and not (drop_data or drop_mac)
        self.settle(address, before_memory)
        self.script.request(OP_NOC_WRITE, ident, address, key_id, data, resp,
                            flags | (F_NO_D2D if before_memory else 0), length, size, burst, bad_beat, bad_strobes)
        return resp

    def read(self, address, key_id, ident=None, legal=True, length=3, size=4, burst=1, d2d_error=False,
             fill_error=False, flags=0, hold=None):
        if ident is None:
            ident = self.new_id()
        reaches_memory = self.engine.check_request(address, key_id, legal)[0] is not None
        resp, data = self.engine.read(address, key_id, legal, d2d_error, fill_error)
        if reaches_memory and not fill_error:
            number = self.engine.region_of(address)
            major, minors = self.engine.page(number, address)
            reaches_memory = minors[(address >> 6) & 0x3F] != 0
        self.settle(address, not reaches_memory)
        self.script.request(OP_NOC_READ, ident, address, key_id, data, resp,
                            flags | (0 if reaches_memory else F_NO_D2D), length, size, burst, hold=hold)
        return resp, data

    def read_either(self, address, key_id, old, ident=None):
        """Read a line whose write is still in flight, which may return the old or the new line"""
        if ident is None:
            ident = self.new_id()
        resp, data = self.engine.read(address, key_id)
        self.quiet_lines.discard(address >> 6)
        self.script.old_line(old)
        self.script.request(OP_NOC_READ, ident, address, key_id, data, resp, F_EITHER)
        return resp, data

    # memory checks
    def check_line(self, address):
        number = self.engine.region_of(address)
        region = self.engine.regions[number]
        for j in range(4):
            self.script.mem_check(address + 16 * j, self.engine.read_beat(address + 16 * j))
        mac = region.mac_address(address)
        self.script.mem_check(mac, self.engine.read_beat(mac))

    def check_record(self, number, level, block):
        address, beats = self.engine.record_image(number, level, block)
        for j, beat in enumerate(beats):
            self.script.mem_check(address + 16 * j, beat)

    def save(self, path):
        self.script.end()
        self.script.save(path, "model/mee_cases.py")
