"""Testbench cases for Epsomite-MEE"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mee_model as model  # noqa: E402
from mee_script import *  # noqa: E402,F401,F403

KB = 1 << 10
MB = 1 << 20

BASE0 = 0x0040000000
META0 = 0x0080000000

# Keystream bound of a read hit on an idle engine, and the bound on a write's wait from AW to B among reads
KEYSTREAM_BOUND = 26
WRITE_WAIT_BOUND = 1000


def setup(bench, keys=(1, 2, 3, 4), regions=((0, BASE0, META0, 2),)):
    bench.step("write keys")
    bench.write_key(0)
    for key_id in keys:
        bench.write_key(key_id)
    bench.check_key_valid()
    for number, base, meta, levels in regions:
        bench.step("initialise region %d" % number)
        bench.set_region(number, base, meta, levels)
        bench.initialise(number)
    bench.check_irq_status()
    bench.enable()


def line_address(base, page, line):
    return base + 4 * KB * page + 64 * line


def case_basic():
    bench = Bench("basic", seed=11)
    s = bench.script
    s.watchdog(100000)

    bench.step("register reset values")
    for offset, value in ((ID, ID_VALUE), (CONTROL, 0), (IRQ_STATUS, 0), (IRQ_ENABLE, 0), (LATENCY, 0),
                          (OVERFLOW_PAGE, 0), (KEY_VALID_LO, 0), (KEY_VALID_HI, 0), (COUNT_READS, 0),
                          (COUNT_WRITES, 0), (COUNT_MISSES, 0), (COUNT_FAILS, 0), (0x04C, 0), (0x0FC, 0),
                          (0x800, 0), (KEY_DATA, 0), (region_register(3, CONFIG), 0),
                          (region_register(3, ROOT_LO), 0)):
        s.cfg_read(offset, value)
    s.cfg_read(STATUS, 1, 0xF)

    bench.step("register access and strobes")
    s.cfg_write(IRQ_ENABLE, 0xFF)
    s.cfg_read(IRQ_ENABLE, 0xFF, 0xFF)
    s.cfg_write(IRQ_ENABLE, 0, strobes=0x2)
    s.cfg_read(IRQ_ENABLE, 0xFF, 0xFF)
    s.cfg_write(IRQ_ENABLE, 0x40, strobes=0x1)
    s.cfg_read(IRQ_ENABLE, 0x40, 0xFF)
    s.cfg_write(region_register(5, BASE_LO), 0xFFFFFFFF)
    s.cfg_read(region_register(5, BASE_LO), 0xFFFFF000, 0xFFFFF000)
    s.cfg_write(region_register(5, BASE_LO), 0x12345678, strobes=0xC)
    s.cfg_read(region_register(5, BASE_LO), 0x1234F000, 0xFFFFF000)
    s.cfg_write(region_register(5, BASE_LO), 0)
    s.cfg_write(0x804, 0xFFFFFFFF)
    s.cfg_read(0x804, 0)
    s.cfg_write(KEY_DATA + 4, 0xFFFFFFFF)
    s.cfg_read(KEY_DATA + 4, 0)

    bench.step("requests before keys and regions")
    address = line_address(BASE0, 0, 0)
    bench.write(address, 1)
    bench.read(address, 1)
    bench.drain()

    setup(bench)
    s.irq(0)

    bench.step("interrupt on region initialisation")
    bench.set_region(1, BASE0 + 256 * KB, META0 + 1 * MB, 1)
    s.cfg_read(region_register(1, CONFIG), 0x101, 0x307)
    bench.read(BASE0 + 256 * KB, 1)
    bench.drain()
    bench.initialise(1)
    s.irq(1)
    bench.check_irq_status()
    s.irq(0)
    s.cfg_write(IRQ_ENABLE, 0)

    bench.step("round trip")
    first = bench.random.getrandbits(512)
    bench.write(address, 1, first, ident=7)
    bench.drain()
    bench.check_line(address)
    bench.read(address, 1, ident=7)
    bench.drain()
    s.cfg_read(STATUS, 1, 0xF)

    bench.step("unwritten line reads as zero")
    bench.read(line_address(BASE0, 0, 5), 1)
    bench.read(line_address(BASE0, 9, 63), 2)
    bench.drain()

    bench.step("illegal requests")
    target = line_address(BASE0, 0, 1)
    for fields in (dict(burst=0), dict(burst=2), dict(length=0), dict(length=1), dict(length=7), dict(size=3),
                   dict(size=5)):
        bench.write(target, 1, legal=False, **fields)
        bench.read(address, 1, legal=False, **fields)
    for offset in (0x10, 0x20, 0x04):
        bench.write(target + offset, 1, legal=False)
        bench.read(address + offset, 1, legal=False)
    for beat in range(4):
        bench.write(target, 1, legal=False, bad_beat=beat, bad_strobes=0xFFFF ^ (1 << (5 * beat)))
    bench.write(target, 1, legal=False, bad_beat=0, bad_strobes=0)
    bench.drain()
    bench.read(target, 1)
    bench.read(address, 1)
    bench.check_line(address)

    bench.step("key and region errors")
    bench.write(target, 0)
    bench.read(address, 0)
    bench.write(target, 9)
    bench.read(address, 9)
    bench.write(BASE0 + 512 * KB, 1)
    bench.read(BASE0 + 512 * KB, 1)
    bench.write(0x10000000000 - 64, 1)
    bench.read(0x0, 1)
    bench.drain()
    bench.read(target, 1)
    bench.read(address, 1)
    bench.check_irq_status()

    bench.step("read under another key ID")
    bench.read(address, 2)
    bench.drain()
    bench.check_irq_status()
    s.cfg_read(COUNT_FAILS, 1)

    bench.step("rewrite under a second key")
    second = bench.random.getrandbits(512)
    bench.write(address, 2, second)
    bench.drain()
    bench.read(address, 2)
    bench.read(address, 1)
    bench.drain()
    bench.check_line(address)
    bench.check_irq_status()

    bench.step("key rewritten while its lines are stored")
    bench.write_key(2)
    bench.check_key_valid()
    bench.read(address, 2)
    bench.drain()
    bench.check_irq_status()
    bench.write(address, 2, second)
    bench.drain()
    bench.read(address, 2)
    bench.drain()

    # Queue writes to one page behind reads so that they dispatch back to back (no_forwarding)
    bench.step("writes to one page queued behind reads")
    page = [line_address(BASE0, 1, line) for line in range(64)]
    other = [line_address(BASE0, 8, line) for line in range(64)]
    bench.write(page[0], 3)
    for line in range(64):
        bench.write(other[line], 4)
    bench.drain()
    for line in range(64):
        bench.read(other[line], 4)
    for line in range(64):
        bench.write(page[line], 1 + line % 4)
    for line in range(16):
        bench.write(page[line], 1 + line % 4)
    for line in range(64):
        s.wait_line(page[line])
        bench.read(page[line], 1 + line % 4)
    bench.drain()
    for line in (0, 1, 15, 16, 63):
        bench.check_line(page[line])

    bench.step("high key IDs")
    bench.write_key(40)
    bench.write_key(63)
    bench.write(page[3], 63)
    bench.write(page[2], 40)
    bench.check_key_valid()
    bench.drain()
    bench.read(page[2], 40)
    bench.read(page[3], 63)
    bench.drain()

    bench.step("request counters")
    s.cfg_save(COUNT_READS, 0)
    s.cfg_save(COUNT_WRITES, 1)
    for line in range(8):
        bench.write(page[32 + line], 3)
    bench.drain()
    for line in range(8):
        bench.read(page[32 + line], 3)
    bench.drain()
    s.cfg_delta(COUNT_READS, 0, 8)
    s.cfg_delta(COUNT_WRITES, 1, 8)
    s.cfg_save(COUNT_MISSES, 2)
    bench.read(BASE0 + 256 * KB + 64, 1)
    bench.drain()
    s.cfg_delta(COUNT_MISSES, 2, 1)

    bench.step("overlapping regions")
    overlap = line_address(BASE0, 2, 3)
    bench.set_region(2, BASE0 + 8 * KB, META0 + 2 * MB, 1)
    bench.initialise(2)
    bench.write(overlap, 4)
    bench.drain()
    bench.read(overlap, 4)
    bench.drain()
    bench.check_line(overlap)
    bench.check_irq_status()

    bench.step("quiesce holds new requests")
    bench.enable(quiesce=True, read_back=False)
    bench.read(address, 2)
    s.wait(200)
    s.outstanding(1)
    s.cfg_read(STATUS, 1, 0x1)
    bench.enable()
    bench.drain()
    s.cfg_read(STATUS, 1, 0xF)

    bench.step("requests right after the control write that disables")
    bench.enable(False, read_back=False)
    bench.read(address, 2)
    bench.write(address, 2)
    bench.drain()
    bench.enable(read_back=False)
    bench.read(address, 2)
    bench.drain()

    bench.step("region register write clears ready")
    s.cfg_write(region_register(0, BASE_LO), BASE0 & 0xFFFFF000)
    bench.engine.regions[0].ready = False
    bench.read(address, 2)
    s.cfg_read(region_register(0, CONFIG), 0x102, 0x307)
    bench.drain()
    bench.initialise(0)
    bench.check_irq_status()
    bench.read(address, 2)
    bench.read(page[0], 3)
    bench.drain()
    bench.write(address, 3)
    bench.drain()
    bench.read(address, 3)
    bench.drain()
    bench.check_line(address)

    forwarding(bench)
    return bench


class ZeroLines:
    """Reads of unwritten lines in cached pages, which keep dispatch busy without d2d traffic"""

    def __init__(self, bench, addresses, key_id):
        self.bench = bench
        self.addresses = [a for a in addresses if zero_line(bench.engine, a)]
        self.key_id = key_id
        self.next = 0

    def reads(self, count, hold=None):
        for _ in range(count):
            self.bench.read(self.addresses[self.next % len(self.addresses)], self.key_id, hold=hold)
            self.next += 1


def zero_line(engine, address):
    number = engine.region_of(address)
    major, minors = engine.page(number, address)
    return minors[(address >> 6) & 0x3F] == 0


def forwarding(bench):
    """Store-buffer cases found by the counter pipeline model, on pages of region 0 that are cached first"""
    s = bench.script
    stream_pages = range(48, 56)
    bench.step("cache the pages for the forwarding cases")
    for page in list(stream_pages) + [40, 41, 42, 43, 44]:
        bench.read(line_address(BASE0, page, 63), 1)
    bench.drain()
    stream = ZeroLines(bench, [line_address(BASE0, page, line) for line in range(63) for page in stream_pages], 1)

    # Read a line inside a read stream that keeps its increment in the store buffer (minor_check_unmerged)
    bench.step("read behind an increment that has not drained")
    s.noc_mode(ar_gap=1)
    for line in (0, 1, 40):
        target = line_address(BASE0, 40, line)
        bench.write(target, 1)
        stream.reads(4)
        bench.read(target, 1, flags=F_AFTER)
        stream.reads(70)
        bench.drain()
    s.noc_mode()

    # Dispatch two writes to one half 1 to 8 cycles apart (drain_under_cycle_1, no_forwarding)
    # Writes reach dispatch 8 cycles apart, so a burst of up to seven reads right after the first one's last
    # beat holds it back by as many cycles.
    bench.step("two writes to one half at each spacing")
    spacings = [(reads, delay) for reads in range(8) for delay in range(2)]
    for pair, (reads, delay) in enumerate(spacings):
        first = line_address(BASE0, 41, 2 * pair)
        second = first + 64
        bench.write(first, 2)
        stream.reads(reads, hold=(1, delay))
        bench.write(second, 2)
        bench.drain()
        bench.read(first, 2)
        bench.read(second, 2)
        bench.drain()
        bench.write(first, 2)
        bench.drain()
        bench.read(first, 2)
        bench.drain()

    # Queue writes to six halves behind a read burst so that they dispatch in consecutive cycles (store_full_stall)
    # The NoC port takes no fifth AW while four writes wait behind reads, so only the first four are stacked.
    bench.step("writes to six halves in consecutive cycles")
    pages = (42, 43, 44)
    for row, burst in enumerate((26, 28, 30)):
        lines = [line_address(BASE0, page, line) for page in pages for line in (row, 32 + row)]
        for address in lines:
            bench.write(address, 3)
        stream.reads(burst, hold=(1, 0))
        bench.drain()
        for address in lines:
            bench.read(address, 3)
        bench.drain()
    for page in pages:
        for line in range(3):
            bench.read(line_address(BASE0, page, line), 3)
            bench.read(line_address(BASE0, page, 32 + line), 3)
    bench.drain()
    bench.check_line(line_address(BASE0, 42, 0))
    bench.check_line(line_address(BASE0, 44, 34))


def case_latency():
    bench = Bench("latency", seed=12)
    s = bench.script
    s.watchdog(60000)
    s.mem_mode(read=(0, 0), write=(0, 0))
    setup(bench)
    bench.step("write the lines")
    lines = [line_address(BASE0, page, 3 * page % 64) for page in range(4)]
    for address in lines:
        bench.write(address, 1 + address % 3)
    bench.drain()
    bench.step("spaced read hits")
    s.mark(4)
    for repeat in range(3):
        for address in lines:
            bench.read(address, 1 + address % 3)
            bench.drain()
            s.wait(40)
            s.cfg_latency(KEYSTREAM_BOUND)
    s.mark(3)
    entry_latency(bench)
    four_ways(bench)
    entry_hazards(bench)
    initialise_race(bench)
    upper_entries(bench)
    return bench


WAY_BASE = 0x0200000000
WAY_META = 0x0300000000
WAY_SET = 40


def way_region(bench, number, way_set=WAY_SET):
    """A 4 KB region whose one counter block falls in way_set"""
    base = WAY_BASE + number * MB + 4 * KB * way_set
    bench.set_region(number, base, WAY_META + 64 * KB * number, 1)
    bench.initialise(number)
    return base


def entry_latency(bench):
    """Time an idle read hit in each pending entry up to 35 (entry_arrival)"""
    s = bench.script
    # Hold a read in memory ahead of the probes. Their R responses wait behind it in order, so each probe keeps
    # its entry and the next one takes a new entry.
    bench.step("read latency in each pending entry")
    probes = [line_address(BASE0, page, line) for page in range(4) for line in range(8, 17)]
    for address in probes:
        bench.write(address, 1)
    bench.drain()
    s.mem_hold(address=probes[0])
    bench.read(probes[0], 1)
    s.wait(60)
    for address in probes[1:]:
        bench.read(address, 1)
        s.wait(40)
        s.cfg_latency(KEYSTREAM_BOUND)
    s.mem_release()
    bench.drain()


def upper_entries(bench):
    """Writes while held reads fill every pending entry above 23"""
    s = bench.script
    # Reads take the lowest free pending entry and writes the highest. Hold the 25th of 63 reads in memory, so that
    # once the 24 ahead of it are answered only the lowest entries are free. Memory delays the writes' B responses
    # past the check, so no write entry retires before it. Three writes are far under the NoC slave's limit of 16,
    # so each AW must still take a free entry.
    bench.step("writes while held reads fill the upper pending entries")
    zero = ZeroLines(bench, [line_address(BASE0, page, line) for page in range(3) for line in range(64)], 1)
    head = line_address(BASE0, 0, 8)
    held = line_address(BASE0, 1, 8)
    writes = [line_address(BASE0, 3, line) for line in (59, 60, 61)]

    # cache the pages, which also starts the reads from entry 0
    for page in range(3):
        bench.read(line_address(BASE0, page, 63), 1)
        bench.drain()

    # fill 63 of the 64 entries with reads
    s.mem_mode(read=(200, 200), write=(600, 600))
    bench.read(head, 1)
    zero.reads(23)
    last_answered = zero.addresses[zero.next - 1]
    s.mem_hold(address=held)
    bench.read(held, 1)
    zero.reads(38)

    # write once the reads ahead of the held one are answered
    s.wait_line(last_answered)
    for address in writes:
        bench.write(address, 1)
    s.wait(200)
    s.accepted(39 + len(writes))

    # release the held read and read the lines back
    s.mem_release()
    bench.drain()
    s.mem_mode(read=(0, 0), write=(0, 0))
    for address in writes:
        bench.read(address, 1)
    bench.drain()


def four_ways(bench):
    s = bench.script

    # Fill the four ways of an unused set and read them again, which adds exactly four misses (way_never_hits)
    bench.step("misses over the four ways of one set")
    bases = [way_region(bench, number) for number in (3, 4, 5, 6)]
    bench.check_irq_status()
    s.cfg_save(COUNT_MISSES, 5)
    for base in bases:
        bench.read(base + 64, 2)
        bench.drain()
    for base in bases:
        bench.read(base + 128, 2)
    bench.drain()
    s.cfg_delta(COUNT_MISSES, 5, 4)

    # Re-initialise a region while its block is dirty, then fill its now invalid way from a fifth region. The
    # stale block must not be written back over the new record (invalid_dirty_victim).
    bench.step("fill over the dirty way of a re-initialised region")
    target = bases[0] + 64 * 5
    bench.write(target, 2)
    bench.drain()
    bench.initialise(3)
    other = way_region(bench, 7)
    bench.check_irq_status()
    bench.read(other + 64, 2)
    bench.drain()
    s.cfg_delta(COUNT_MISSES, 5, 5)
    bench.check_record(3, 0, 0)
    s.cfg_read(region_register(3, ROOT_LO), bench.engine.regions[3].root & 0xFFFFFFFF)
    bench.read(target, 2)
    bench.drain()


def initialise_race(bench):
    """A miss with a hit behind it while a region initialisation starts (walk_address_held)"""
    s = bench.script
    # Lead the miss with 0 to 12 hits of unwritten lines, which take no AES slot, so that the walker takes the
    # initialisation in some round just before the miss reaches it. The miss must still be filled once, so each
    # round adds exactly one miss.
    bench.step("miss and hit around a region initialisation")
    bench.set_region(1, WAY_BASE + MB + 4 * KB * 10, WAY_META + 64 * KB, 1)
    bench.initialise(1)
    bench.check_irq_status()
    hits = [line_address(BASE0, page, line) for page in range(4) for line in range(40, 50)]
    s.cfg_save(COUNT_MISSES, 6)
    for lead in range(13):
        for address in hits[:lead]:
            bench.read(address, 1)
        bench.read(line_address(BASE0, 30 + lead, 7), 1)
        bench.read(hits[lead + 1], 1)
        bench.initialise(1, check=False)
        bench.drain()
    s.cfg_delta(COUNT_MISSES, 6, 13)
    bench.check_irq_status()


def entry_hazards(bench):
    """Writes behind a read of the same line that memory holds, for each of entries 0 to 7 (entry_hazard)"""
    s = bench.script
    # The write to the held line must wait until its read retires, so the read returns the old line.
    bench.step("writes behind a held read of the same line")
    lines = [line_address(BASE0, 2, line) for line in range(20, 30)]
    for address in lines:
        bench.write(address, 3)
    bench.drain()
    for entry in range(8):
        s.mem_hold(ident=entry)
        for address in lines:
            bench.read(address, 3)
        s.wait(30)
        for address in lines:
            bench.write(address, 3)
        s.wait(300)
        s.mem_release()
        bench.drain()
    for address in lines:
        bench.read(address, 3)
    bench.drain()


def case_workload():
    bench = Bench("workload", seed=13)
    s = bench.script
    s.watchdog(80000)
    s.mem_mode(read=(4, 8), write=(4, 8))
    setup(bench, keys=(1, 2, 3, 4, 5, 6))
    rand = bench.random
    pages = range(8)
    keys = {}
    bench.step("warm-up writes")
    written = []
    for page in pages:
        for line in range(0, 64, 2):
            address = line_address(BASE0, page, line)
            keys[address] = rand.randrange(1, 7)
            bench.write(address, keys[address])
            written.append(address)
    bench.drain()
    bench.step("measured mix of reads and writes")
    s.mark(1)
    fresh = [line_address(BASE0, page, line) for page in pages for line in range(1, 64, 2)]
    rand.shuffle(fresh)
    rand.shuffle(written)
    for index in range(256):
        if index % 2 == 0:
            address = written[index // 2]
            bench.read(address, keys[address])
        else:
            address = fresh[index // 2]
            keys[address] = rand.randrange(1, 7)
            bench.write(address, keys[address])
    bench.drain()
    s.mark(2)
    writes_among_reads(bench, keys, fresh[128:137])
    return bench


def writes_among_reads(bench, keys, targets):
    """A write to another cached line after every 300 reads of a stream that keeps noc_arvalid high"""
    s = bench.script
    rand = bench.random
    # Keep the stream queued 300 reads ahead, and send each write once the read before it is answered. The stream
    # cycles through more lines than it queues ahead, so a wait on a line ends with that one read.
    bench.step("writes among 3000 read hits")
    s.watchdog(150000)
    s.mem_mode(read=(0, 0), write=(0, 0))
    lines = sorted(keys)
    rand.shuffle(lines)
    stream = [lines[index % len(lines)] for index in range(3000)]
    ahead = 300
    s.write_waits(WRITE_WAIT_BOUND)
    for address in stream[:2 * ahead]:
        bench.read(address, keys[address])
    for number, target in enumerate(targets):
        position = ahead * (number + 1)
        s.wait_line(stream[position - 1])
        keys[target] = rand.randrange(1, 7)
        bench.write(target, keys[target])
        for address in stream[position + ahead:position + 2 * ahead]:
            bench.read(address, keys[address])
    bench.drain()
    s.write_waits_end()
    for target in targets:
        bench.read(target, keys[target])
    bench.drain()


BASE1 = 0x0001000000
META1 = 0x0090000000


class Distractors:
    """Unwritten pages of the 16 MB region 1 that map to a chosen level-0 set"""

    def __init__(self, bench, avoid):
        self.bench = bench
        self.avoid = set(avoid)
        self.next = {}

    def pages(self, target, count):
        choices = [t for t in range(64) if (t ^ 21) not in self.avoid and (t ^ 21) != target]
        start = self.next.get(target, 0)
        self.next[target] = start + count
        return [BASE1 + 256 * KB * choices[(start + i) % len(choices)] + 4 * KB * target for i in range(count)]

    def evict(self, target, count=8, flags=0):
        """Push every resident block out of a set with a run of misses"""
        for page in self.pages(target, count):
            self.bench.read(page + 64 * (count % 64), 1, flags=flags)


def big_setup(bench, keys=(1, 2, 3, 4)):
    setup(bench, keys=keys, regions=((0, BASE0, META0, 2),))
    s = bench.script
    bench.step("initialise region 1 with three levels")
    bench.set_region(1, BASE1, META1, 3)
    bench.set_region(7, BASE0 + 32 * MB, META0 + 32 * MB, 1)
    s.cfg_write(INIT_CONTROL, 1 | 1 << 31)
    s.cfg_read(STATUS, 0x2, 0x3)
    s.cfg_write(INIT_CONTROL, 7 | 1 << 31)
    bench.engine.initialise(1)
    s.cfg_poll(region_register(1, CONFIG), 1 << 9, 1 << 9)
    s.cfg_read(region_register(7, CONFIG), 0x101, 0x307)
    s.cfg_read(STATUS, 1, 0xF)
    region = bench.engine.regions[1]
    s.cfg_read(region_register(1, ROOT_LO), region.root)
    bench.check_record(1, 2, 0)
    bench.check_record(1, 1, 63)
    bench.check_record(1, 0, 4095)
    bench.check_irq_status()


def case_tamper():
    bench = Bench("tamper", seed=14)
    s = bench.script
    s.watchdog(80000)
    setup(bench, regions=((0, BASE0, META0, 2), (2, BASE0 + 4 * MB, META0 + 4 * MB, 2)))
    engine = bench.engine
    region = engine.regions[0]
    s.cfg_write(IRQ_ENABLE, model.READ_FAIL | model.FILL_FAIL)

    bench.step("flipped data bit")
    address = line_address(BASE0, 3, 9)
    bench.write(address, 1)
    bench.drain()
    s.cfg_save(COUNT_FAILS, 0)
    for bit in (0, 77, 127):
        beat = address + 16 * (bit % 4)
        s.mem_flip(beat, bit)
        engine.write_beat(beat, engine.read_beat(beat) ^ (1 << bit))
        bench.read(address, 1)
        bench.drain()
        s.irq(1)
        bench.check_irq_status()
        s.irq(0)
        s.mem_flip(beat, bit)
        engine.write_beat(beat, engine.read_beat(beat) ^ (1 << bit))
    s.cfg_delta(COUNT_FAILS, 0, 3)
    bench.read(address, 1)
    bench.drain()

    bench.step("flipped MAC bits")
    mac = region.mac_address(address)
    for bit in (0, 63, 64, 69):
        s.mem_flip(mac, bit)
        engine.write_beat(mac, engine.read_beat(mac) ^ (1 << bit))
        bench.read(address, 1)
        bench.drain()
        bench.check_irq_status()
        s.mem_flip(mac, bit)
        engine.write_beat(mac, engine.read_beat(mac) ^ (1 << bit))
    bench.read(address, 1)
    bench.drain()

    bench.step("replayed line and MAC")
    old_line = engine.read_line(address)
    old_mac = engine.read_beat(mac)
    s.mem_save(1, address, 4)
    s.mem_save(2, mac, 1)
    bench.write(address, 1)
    bench.drain()
    bench.read(address, 1)
    bench.drain()
    s.mem_restore(1)
    s.mem_restore(2)
    engine.write_line(address, old_line)
    engine.write_beat(mac, old_mac)
    bench.read(address, 1)
    bench.drain()
    bench.check_irq_status()

    bench.step("line repaired by a new write")
    bench.write(address, 2)
    bench.drain()
    bench.read(address, 2)
    bench.drain()
    bench.check_line(address)

    bench.step("flipped counter record bits")
    for page, beat, bit in ((10, 0, 40), (11, 2, 100), (12, 4, 5)):
        record = region.record_address(0, page)
        s.mem_flip(record + 16 * beat, bit)
        engine.fill_fails.add((0, page))
        bench.read(line_address(BASE0, page, 0), 1)
        bench.drain()
        bench.check_irq_status()
        bench.write(line_address(BASE0, page, 1), 1)
        bench.drain()
        bench.check_irq_status()
    bench.read(line_address(BASE0, 13, 0), 1)
    bench.write(line_address(BASE0, 13, 0), 1)
    bench.drain()
    bench.read(line_address(BASE0, 13, 0), 1)
    bench.drain()

    bench.step("flipped node bit")
    other = engine.regions[2]
    s.mem_flip(other.record_address(1, 0) + 16, 9)
    for page in (0, 17, 63):
        engine.fill_fails.add((2, page))
        bench.read(line_address(other.base, page, 2), 3)
        bench.drain()
        bench.check_irq_status()
    bench.read(address, 2)
    bench.drain()
    s.irq(0)
    return bench


def case_errors():
    bench = Bench("errors", seed=15)
    s = bench.script
    s.watchdog(80000)
    s.mem_mode(reorder=True, read=(2, 10), write=(2, 10))
    setup(bench, regions=((0, BASE0, META0, 2), (2, BASE0 + 4 * MB, META0 + 4 * MB, 1)))
    engine = bench.engine
    region = engine.regions[0]
    address = line_address(BASE0, 4, 4)
    bench.write(address, 1)
    bench.drain()

    bench.step("SLVERR on data R")
    s.mem_error(address, "R")
    bench.read(address, 1, d2d_error=True)
    bench.drain()
    bench.check_irq_status()
    bench.read(address, 1)
    bench.drain()

    bench.step("SLVERR on MAC R")
    s.mem_error(region.mac_address(address), "R")
    bench.read(address, 1, d2d_error=True)
    bench.drain()
    bench.check_irq_status()
    bench.read(address, 1)
    bench.drain()

    bench.step("SLVERR on data B")
    s.mem_error(address, "B")
    bench.write(address, 1, drop_data=True)
    bench.drain()
    s.irq(0)
    s.cfg_write(IRQ_ENABLE, model.WRITE_ERROR)
    s.irq(1)
    s.cfg_write(IRQ_ENABLE, model.READ_FAIL)
    s.irq(0)
    bench.check_irq_status()
    bench.read(address, 1)
    bench.drain()
    bench.check_irq_status()
    bench.write(address, 1)
    bench.drain()
    bench.read(address, 1)
    bench.drain()

    bench.step("SLVERR on MAC B")
    s.mem_error(region.mac_address(address), "B")
    bench.write(address, 3, drop_mac=True)
    bench.drain()
    bench.check_irq_status()
    bench.read(address, 3)
    bench.drain()
    bench.check_irq_status()
    bench.write(address, 3)
    bench.drain()
    bench.read(address, 3)
    bench.drain()
    bench.check_line(address)

    bench.step("SLVERR on a counter record fetch")
    for page, level in ((20, 0), (21, 0)):
        s.mem_error(region.record_address(level, page), "R")
        bench.read(line_address(BASE0, page, 1), 2, fill_error=True)
        bench.drain()
        bench.check_irq_status()
        bench.write(line_address(BASE0, page, 1), 2)
        bench.drain()
        bench.read(line_address(BASE0, page, 1), 2)
        bench.drain()

    bench.step("SLVERR on a node fetch")
    bench.set_region(3, BASE0 + 8 * MB, META0 + 8 * MB, 2)
    bench.initialise(3)
    bench.check_irq_status()
    node = engine.regions[3]
    s.mem_error(node.record_address(1, 0), "R")
    bench.write(line_address(node.base, 5, 5), 4, fill_error=True)
    bench.drain()
    bench.check_irq_status()
    bench.write(line_address(node.base, 5, 5), 4)
    bench.drain()
    bench.read(line_address(node.base, 5, 5), 4)
    bench.drain()

    bench.step("errors on several transfers in flight")
    lines = [line_address(BASE0, 30, line) for line in range(8)]
    for line in lines:
        bench.write(line, 1)
    bench.drain()
    s.mem_error(lines[1], "R")
    s.mem_error(region.mac_address(lines[4]), "R")
    for index, line in enumerate(lines):
        bench.read(line, 1, d2d_error=index in (1, 4))
    bench.drain()
    bench.check_irq_status()
    for line in lines:
        bench.read(line, 1)
    bench.drain()

    bench.step("SLVERR on B of a record written by initialisation")
    bench.set_region(4, BASE0 + 12 * MB, META0 + 12 * MB, 1)
    target = engine.regions[4]
    s.mem_error(target.record_address(0, 0), "B")
    s.cfg_write(INIT_CONTROL, 4 | 1 << 31)
    s.cfg_poll(region_register(4, CONFIG), 1 << 9, 1 << 9)
    engine.initialise(4)
    s.cfg_read(IRQ_STATUS, model.META_WRITE_ERROR, model.META_WRITE_ERROR)
    s.cfg_write(IRQ_STATUS, 0xFF)
    engine.irq_status = 0
    engine.fill_fails.add((4, 0))
    bench.read(target.base, 1)
    bench.drain()
    bench.check_irq_status()
    bench.read(address, 3)
    bench.drain()

    bench.step("key rewritten while writes under it are in flight")
    lines = [line_address(BASE0, 40, line) for line in range(16)]
    data = {}
    for line in lines:
        data[line] = bench.random.getrandbits(512)
        s.request(OP_NOC_WRITE, bench.new_id(), line, 4, data[line], model.OKAY, 0)
    bench.write_key(4)
    bench.drain()
    for line in lines:
        s.request(OP_NOC_READ, bench.new_id(), line, 4, data[line], model.OKAY, F_ANY_RESP)
    bench.drain()
    s.cfg_write(IRQ_STATUS, 0xFF)

    # Count the first writes in the model, then write every line again under the new key
    for line in lines:
        engine.write(line, 4, data[line])
        bench.write(line, 4, data[line])
    bench.drain()
    for line in lines:
        bench.read(line, 4)
    bench.drain()
    return bench


def case_page():
    bench = Bench("page", seed=16)
    s = bench.script
    s.watchdog(150000)
    s.mem_mode(reorder=True, read=(1, 6), write=(1, 6))
    setup(bench)
    engine = bench.engine
    page_number = 6
    page = [line_address(BASE0, page_number, line) for line in range(64)]
    s.cfg_write(IRQ_ENABLE, model.PAGE_OVERFLOW)

    bench.step("lines of one page under two key IDs")
    keys = {}
    for line in range(0, 64, 3):
        keys[line] = 1 if line % 2 else 2
        bench.write(page[line], keys[line])
    bench.drain()
    tampered = 9
    beat = page[tampered] + 16
    s.mem_flip(beat, 33)
    engine.write_beat(beat, engine.read_beat(beat) ^ (1 << 33))

    bench.step("127 writes to one line")
    hot = 12
    for count in range(126):
        bench.write(page[hot], keys[hot])
    bench.drain()
    s.cfg_read(IRQ_STATUS, 0)
    s.irq(0)
    s.cfg_read(region_register(0, CONFIG), 0x302, 0x307)

    bench.step("write at minor 127 with accesses to the page behind it")
    bench.write(page[hot], keys[hot])
    s.cfg_poll(STATUS, 0x4, 0x4, polls=300)
    behind_writes = [1, 2, 33]
    for line in behind_writes:
        keys[line] = 3
        bench.write(page[line], 3)
    for line in (0, 3, 15, 63):
        bench.read(page[line], keys[line])
    bench.drain()
    s.irq(1)
    s.cfg_read(OVERFLOW_PAGE, (page[0] >> 12) & 0xFFFFFFF)
    bench.check_irq_status()
    s.irq(0)

    bench.step("every line after re-encryption")
    for line in range(64):
        bench.read(page[line], keys.get(line, 1))
    bench.drain()
    bench.check_irq_status()
    for line in (0, 1, 3, 12, 33, 60, tampered):
        bench.check_line(page[line])

    bench.step("a second overflow on the same page")
    for count in range(126):
        bench.write(page[hot], keys[hot])
    bench.drain()
    bench.check_irq_status()
    for line in range(0, 64, 7):
        bench.read(page[line], keys.get(line, 1))
    bench.drain()
    bench.check_irq_status()
    bench.check_line(page[hot])
    bench.check_line(page[21])

    # Overflow a line while reads of other lines of its page wait on slow memory (reencrypt_ignores_page)
    bench.step("write at minor 127 with reads of the page in flight")
    second_hot = 30
    minor = engine.page(0, page[second_hot])[1][second_hot]
    for count in range(127 - minor):
        bench.write(page[second_hot], keys[second_hot])
    bench.drain()
    bench.check_irq_status()
    s.mem_mode(reorder=True, read=(40, 60), write=(1, 6))
    in_flight = (0, 3, 6, 15, 33, 63)
    for line in in_flight:
        bench.read(page[line], keys[line])
    bench.write(page[second_hot], keys[second_hot])
    for line in in_flight:
        bench.read(page[line], keys[line])
    bench.drain()
    s.irq(1)
    s.cfg_read(OVERFLOW_PAGE, (page[0] >> 12) & 0xFFFFFFF)
    bench.check_irq_status()
    s.irq(0)
    s.mem_mode(reorder=True, read=(1, 6), write=(1, 6))
    for line in range(64):
        bench.read(page[line], keys.get(line, 1))
    bench.drain()
    bench.check_irq_status()
    bench.check_line(page[second_hot])
    overflow_in_way_three(bench)
    return bench


def overflow_line(bench, page, keys, hot):
    """Write every keyed line of a page once, then the hot line up to its minor's overflow"""
    for line in keys:
        bench.write(page[line], keys[line])
    for count in range(126):
        bench.write(page[hot], keys[hot])
    bench.drain()
    bench.write(page[hot], keys[hot])
    bench.drain()


def overflow_in_way_three(bench):
    """Page overflows whose page block sits in way 3, which a set reaches only when its other ways are taken"""
    s = bench.script
    s.watchdog(100000)
    target_set = 37
    page = [line_address(BASE0, target_set, line) for line in range(64)]
    hot = 17
    keys = {0: 1, 9: 2, 40: 4, hot: 2}

    # Fill ways 0 to 2 of the set with the blocks of three 4 KB regions, so that the page block takes way 3
    bench.step("write at minor 127 with the page block in way 3")
    fillers = [way_region(bench, number, target_set) for number in (1, 2, 3)]
    bench.check_irq_status()
    for base in fillers:
        bench.read(base + 64, 1)
        bench.drain()
    overflow_line(bench, page, keys, hot)
    s.cfg_read(OVERFLOW_PAGE, (page[0] >> 12) & 0xFFFFFFF)
    bench.check_irq_status()
    for line in keys:
        bench.read(page[line], keys[line])
    bench.drain()
    bench.check_line(page[hot])

    # Initialise region 0 and the region in way 0, so that the page block is filled into way 0 while way 3 keeps
    # its old tag, now invalid
    bench.step("write at minor 127 beside an invalid copy of the page block")
    bench.initialise(0)
    bench.initialise(1)
    bench.check_irq_status()
    overflow_line(bench, page, keys, hot)
    bench.check_irq_status()
    for line in keys:
        bench.read(page[line], keys[line])
    bench.drain()
    bench.check_line(page[0])


def case_node():
    bench = Bench("node", seed=17)
    s = bench.script
    s.watchdog(900000)
    s.mem_mode(read=(1, 4), write=(1, 4))
    big_setup(bench)
    engine = bench.engine
    child = 5
    spare = 6
    distractors = Distractors(bench, avoid=(21, 43, child, spare))
    child_lines = [line_address(BASE0, child, line) for line in range(64)]
    record = engine.regions[0].record_address(0, child)

    # Replay the record of a first write-back after a second one (writeback_keeps_parent)
    bench.step("replayed counter record")
    spare_line = line_address(BASE0, spare, 0)
    bench.write(spare_line, 1)
    bench.drain()
    distractors.evict(spare)
    bench.drain()
    engine.write_back(0, 0, spare)
    bench.check_record(0, 0, spare)
    s.mem_save(3, engine.regions[0].record_address(0, spare), 5)
    bench.read(spare_line, 1)
    bench.drain()
    bench.write(spare_line, 1)
    bench.drain()
    distractors.evict(spare)
    bench.drain()
    engine.write_back(0, 0, spare)
    bench.check_record(0, 0, spare)
    s.mem_restore(3)
    engine.fill_fails.add((0, spare))
    bench.read(spare_line, 1)
    bench.drain()
    bench.check_irq_status()

    # Wrap one node minor with dirty evictions, then replay a saved record (node_minor_wraps)
    bench.step("128 write-backs of one child")
    for count in range(1, 129):
        bench.write(child_lines[count % 64], 1 + count % 4)
        bench.drain()
        distractors.evict(child)
        bench.drain()
        engine.write_back(0, 0, child)
        if count == 1:
            bench.check_record(0, 0, child)
            s.mem_save(4, record, 5)
        if count % 32 == 0:
            bench.step("write-back %d" % count)
    bench.check_irq_status()
    bench.check_record(0, 0, child)
    bench.check_record(0, 0, child + 2)
    bench.check_record(0, 0, 63)

    bench.step("reads after the node overflow")
    for line in range(0, 64, 5):
        bench.read(child_lines[line], 1 + line % 4)
    bench.read(line_address(BASE0, spare, 0), 1)
    bench.read(line_address(BASE0, child + 2, 0), 1)
    bench.read(line_address(BASE0, 40, 0), 1)
    bench.drain()

    bench.step("replay of the first write-back")
    distractors.evict(child)
    bench.drain()
    s.mem_restore(4)
    engine.fill_fails.add((0, child))
    bench.read(child_lines[3], 4)
    bench.drain()
    bench.check_irq_status()
    return bench


def case_evict():
    bench = Bench("evict", seed=18)
    s = bench.script
    s.watchdog(700000)
    s.mem_mode(reorder=True, read=(1, 6), write=(30, 60))
    big_setup(bench)
    engine = bench.engine
    rand = bench.random

    bench.step("64 reads at a 4 KB stride, all misses")
    for page in range(64):
        bench.read(line_address(BASE0, page, page), 1 + page % 4)
    for page in range(64):
        bench.read(line_address(BASE1, page, 1), 2)
    bench.drain()

    bench.step("64 writes at a 4 KB stride")
    for page in range(64):
        bench.write(line_address(BASE0, page, page), 1 + page % 4)
    bench.drain()
    for page in range(64):
        bench.read(line_address(BASE0, page, page), 1 + page % 4)
    bench.drain()

    # Check hits behind a miss in order (squash_failed_only)
    bench.step("a miss with ARID 5 ahead of 64 hits with ARID 5")
    hot = [line_address(BASE0, 7, line) for line in range(64)]
    for address in hot:
        bench.write(address, 2)
    bench.drain()
    bench.read(line_address(BASE1, 2 * 64 + 9, 9), 1, ident=5)
    for address in hot:
        bench.read(address, 2, ident=5)
    bench.drain()

    bench.step("two writes with AWID 3 to a line that misses")
    target = line_address(BASE1, 5 * 64 + 40, 12)
    bench.write(target, 3, ident=3)
    bench.write(target, 3, ident=3)
    bench.drain()
    bench.read(target, 3)
    bench.drain()
    bench.check_line(target)

    # Pages of region 1 as (level-0 set, level-1 block), chosen so that no page shares a set with a parent.
    # The distractor pages keep out of all these sets, out of set 21 (the region 0 node) and set 43 (the
    # region 1 top block), so that every access in a set being emptied is a miss.
    chain = [(2, 33), (9, 40), (14, 45), (30, 50), (37, 55), (60, 58)]
    avoid = {21, 43} | {a for a, b in chain} | {b ^ 21 for a, b in chain} | {11, 20 ^ 21, 12, 24 ^ 21}
    distractors = Distractors(bench, avoid=avoid)

    # Refetch a dirty block while its write-back waits for a slow B (walker_skips_b, write_keeps_clean)
    bench.step("eviction and immediate refetch of a dirty block")
    victim_set, victim_t = 11, 20
    victim = BASE1 + 256 * KB * victim_t + 4 * KB * victim_set
    bench.write(victim, 1)
    bench.drain()
    distractors.evict(victim_set)
    bench.read(victim, 1)
    bench.drain()
    engine.write_back(1, 0, victim_t * 64 + victim_set)
    bench.check_record(1, 0, victim_t * 64 + victim_set)

    bench.step("dirty evictions whose parents are not cached")
    pages = []
    for s_index, t_index in chain:
        address = BASE1 + 256 * KB * t_index + 4 * KB * s_index
        pages.append((address, s_index, t_index))
        bench.write(address + 64, 2)
        bench.write(address + 128, 3)
    bench.drain()
    for address, s_index, t_index in pages:
        distractors.evict(t_index ^ 21)
    for address, s_index, t_index in pages:
        distractors.evict(s_index)
    bench.drain()
    for address, s_index, t_index in pages:
        engine.write_back(1, 0, t_index * 64 + s_index, cached_level=2)
    for address, s_index, t_index in pages:
        bench.check_record(1, 0, t_index * 64 + s_index)
        bench.check_record(1, 1, t_index)
    for address, s_index, t_index in pages:
        bench.read(address + 64, 2)
        bench.read(address + 128, 3)
    bench.drain()
    s.cfg_read(region_register(1, ROOT_LO), engine.regions[1].root)

    bench.step("random traffic over both regions")
    s.noc_mode(gaps=True, w_early=True, random_ready=True)
    s.mem_mode(reorder=True, random_ready=True, read=(0, 20), write=(0, 40))
    lines = [line_address(BASE0, rand.randrange(64), rand.randrange(64)) for _ in range(40)]
    lines += [line_address(BASE1, rand.randrange(4096), rand.randrange(64)) for _ in range(40)]
    keys = mixed_traffic(bench, lines, 300, (1, 2, 3, 4))
    for address in lines:
        bench.read(address, keys.get(address, 1))
    bench.drain()
    s.noc_mode()
    s.mem_mode(reorder=True, read=(1, 6), write=(30, 60))

    # Read a line as soon as the B of its write arrives, while memory holds the data until its own B
    # (retire_on_last_w)
    bench.step("read at once after the B of a write")
    page = [line_address(BASE0, 20, line) for line in range(8)]
    for address in page:
        bench.write(address, 1)
        bench.read(address, 1, flags=F_AFTER)
    bench.drain()

    # Read a line right behind a write to it, with slow B responses (no_hazard)
    bench.step("read at once after a write to the same line")
    other = [line_address(BASE0, 22, line) for line in range(8)]
    for address in other:
        bench.write(address, 1)
    bench.drain()
    for address in page + other:
        old = engine.read(address, 1)[1]
        bench.write(address, 1)
        bench.read_either(address, 1, old)
    bench.drain()

    # Miss in a set right after writes to every block cached there (walker_ignores_store)
    bench.step("miss right after writes to every way of a set")
    target_set = 50
    parents = [t for t in range(64) if (t ^ 21) not in avoid and (t ^ 21) != target_set]
    ways = [BASE1 + 256 * KB * t + 4 * KB * target_set for t in parents[:4]]
    misses = [BASE1 + 256 * KB * t + 4 * KB * target_set for t in parents[4:9]]
    for address in ways:
        bench.read(address + 64 * 63, 2)
    bench.drain()
    zero = ZeroLines(bench, [line_address(BASE0, page_number, line) for page_number in (56, 57, 58, 59)
                             for line in range(64)], 1)
    for round_number, delay in enumerate((5, 7, 9, 11, 13)):
        for address in ways:
            bench.write(address + 64 * round_number, 2)
        zero.reads(26, hold=(1, 0))
        bench.read(misses[round_number] + 64 * 63, 2, hold=(4, delay))
        bench.drain()
    for address in ways:
        for round_number in range(5):
            bench.read(address + 64 * round_number, 2)
    for address in misses:
        bench.read(address + 64 * 63, 2)
    bench.drain()
    top_record_error(bench, distractors)
    write_back_b_error(bench, distractors)
    return bench


def write_back_b_error(bench, distractors):
    """d2d SLVERR on the B of a write-back in region 1"""
    s = bench.script
    engine = bench.engine
    # The misses queued behind the failing write-back may be refused along with the rest of the region, so their
    # response is not judged. This step comes last, because region 1 is not initialised again.
    bench.step("SLVERR on B of a write-back")
    s.mem_mode(reorder=True, read=(1, 6), write=(30, 60))
    victim_set, victim_t = 12, 24
    victim = BASE1 + 256 * KB * victim_t + 4 * KB * victim_set
    bench.write(victim, 4)
    bench.drain()
    s.mem_error(engine.regions[1].record_address(0, victim_t * 64 + victim_set), "B")
    distractors.evict(victim_set, flags=F_ANY_RESP)
    bench.drain()
    s.cfg_read(IRQ_STATUS, model.META_WRITE_ERROR, model.META_WRITE_ERROR)
    s.cfg_write(IRQ_STATUS, 0xFF)
    engine.irq_status = 0
    engine.fill_fails.add((1, victim_t * 64 + victim_set))
    bench.read(victim, 4)
    bench.drain()
    s.cfg_read(IRQ_STATUS, model.FILL_FAIL, model.FILL_FAIL)
    s.cfg_write(IRQ_STATUS, 0xFF)
    engine.irq_status = 0


def top_record_error(bench, distractors):
    """d2d SLVERR on the top record that a write-back fetches, then the region initialised again"""
    s = bench.script
    engine = bench.engine
    region = engine.regions[0]
    page_number = 12
    page = [line_address(BASE0, page_number, line) for line in range(5)]
    other = line_address(BASE0, 40, 3)

    # Push region 0's top block (set 21) out with misses of region 1 first, so that the write-back of page 12 finds
    # no cached ancestor and fetches the top record. After the error the page block's fill must fail until the region
    # is initialised again, because its record in memory still holds the counters from before the writes.
    bench.step("SLVERR on the top record fetched for a write-back")
    s.mem_mode(read=(1, 6), write=(1, 6))
    for address in page:
        bench.write(address, 1)
    bench.drain()
    distractors.evict(21)
    bench.drain()
    s.mem_error(region.record_address(1, 0), "R")
    distractors.evict(page_number)
    bench.drain()
    s.cfg_read(IRQ_STATUS, model.META_WRITE_ERROR, model.META_WRITE_ERROR)
    s.cfg_write(IRQ_STATUS, 0xFF)
    engine.irq_status = 0
    engine.fill_fails.add((0, page_number))
    bench.read(page[1], 1)
    bench.drain()
    bench.check_irq_status()
    bench.write(page[0], 1)
    bench.drain()
    bench.check_irq_status()
    bench.read(page[1], 1)
    bench.drain()
    bench.check_irq_status()

    # Region 0's root counter and records are not checked here, because refusing the block may advance them
    bench.step("region 0 initialised again after the error")
    s.cfg_write(INIT_CONTROL, 0 | 1 << 31)
    s.cfg_poll(region_register(0, CONFIG), 1 << 9, 1 << 9)
    engine.initialise(0)
    bench.check_irq_status()
    for address in page + [other]:
        bench.read(address, 2)
    for address in page + [other]:
        bench.write(address, 2)
    bench.drain()
    for address in page + [other]:
        bench.read(address, 2)
    bench.drain()
    bench.check_line(page[0])
    bench.check_irq_status()


def mixed_traffic(bench, lines, count, key_ids, keys=None):
    """Model traffic that waits on a line only where the interface leaves the order free"""
    s = bench.script
    rand = bench.random
    keys = {} if keys is None else keys
    last = {}
    for index in range(count):
        address = rand.choice(lines)
        choice = rand.random()
        if choice < 0.45:
            if last.get(address) == "read":
                s.wait_line(address)
            keys[address] = rand.choice(key_ids)
            bench.write(address, keys[address])
            last[address] = "write"
        elif choice < 0.93:
            if last.get(address) == "write":
                s.wait_line(address)
            bench.read(address, keys.get(address, key_ids[0]))
            last[address] = "read"
        elif choice < 0.97:
            s.wait_line(address)
            bench.read(address, rand.choice(key_ids))
            last[address] = "read"
        else:
            s.wait_line(address)
            bench.write(address, key_ids[0], legal=False, length=rand.choice((0, 1, 7)))
            last[address] = "write"
        if index % 100 == 99:
            bench.step("%d requests issued" % (index + 1))
    bench.drain()
    return keys


def traffic(bench, lines, count, key_id):
    """Shadow traffic whose data the testbench keeps, for runs whose requests a reset may cut"""
    s = bench.script
    rand = bench.random
    for _ in range(count):
        address = rand.choice(lines)
        if rand.random() < 0.5:
            s.request(OP_NOC_WRITE, rand.randrange(256), address, key_id, 0, 0, F_SHADOW | F_ANY_RESP)
        else:
            s.request(OP_NOC_READ, rand.randrange(256), address, key_id, 0, 0, F_SHADOW | F_ANY_RESP | F_ANY_DATA)


def shadow_check(bench, lines, key_id):
    s = bench.script
    for address in lines:
        s.wait_line(address)
        s.request(OP_NOC_READ, bench.random.randrange(256), address, key_id, 0, 0, F_SHADOW)
    s.drain()


def case_reset():
    bench = Bench("reset", seed=19)
    s = bench.script
    s.watchdog(300000)
    s.noc_mode(gaps=True, random_ready=True)
    s.mem_mode(reorder=True, random_ready=True, read=(0, 12), write=(0, 12))
    rand = bench.random
    lines = [line_address(BASE0, rand.randrange(60), rand.randrange(64)) for _ in range(24)]
    spare = line_address(BASE0, 62, 7)

    def restart():
        s.cfg_read(ID, ID_VALUE)
        s.cfg_read(CONTROL, 0)
        s.cfg_read(KEY_VALID_LO, 0)
        s.cfg_read(region_register(0, CONFIG), 0)
        s.cfg_read(region_register(0, ROOT_LO), 0)
        s.cfg_read(IRQ_STATUS, 0)
        s.cfg_read(STATUS, 1, 0xF)
        setup(bench)

    bench.step("core reset of minimum length in mid-traffic")
    setup(bench)
    for round_number in range(3):
        traffic(bench, lines, 30, 1)
        s.wait(150, random_length=True)
        s.reset(core=True, control=False, length=8)
        bench.engine.core_reset()
        bench.read(lines[0], 1)
        restart()
        shadow_check(bench, lines, 1)

    bench.step("keys stay invalid after a core reset until written")
    s.reset(core=True, control=False, length=8)
    bench.engine.core_reset()
    s.wait_reset()
    bench.write_key(0)
    bench.write_key(2)
    bench.set_region(0, BASE0, META0, 2)
    bench.initialise(0)
    bench.check_irq_status()
    bench.enable()
    bench.read(spare, 1)
    bench.write(spare, 1)
    bench.drain()
    s.cfg_read(KEY_VALID_LO, 0x5)
    bench.write_key(1)
    bench.write(spare, 1)
    bench.drain()
    bench.read(spare, 1)
    bench.drain()
    bench.check_irq_status()
    s.cfg_save(COUNT_READS, 0)

    bench.step("control reset of minimum length in mid-traffic")
    for round_number in range(3):
        traffic(bench, lines, 30, 1)
        s.wait(100, random_length=True)
        s.reset(core=False, control=True, length=8)
        s.cfg_read(ID, ID_VALUE)
        s.cfg_read(CONTROL, 1)
        s.cfg_read(KEY_VALID_LO, 0x7)
        shadow_check(bench, lines, 1)

    bench.step("both resets together in mid-traffic")
    traffic(bench, lines, 30, 1)
    s.wait(100, random_length=True)
    s.reset(core=True, control=True, length=8)
    bench.engine.core_reset()
    bench.read(lines[2], 1)
    restart()
    shadow_check(bench, lines, 1)

    bench.step("control reset in each cycle of a control write")
    for delay in range(0, 14, 2):
        value = 0x11 + delay
        s.cfg_write(IRQ_ENABLE, 0x80)
        s.reset(core=False, control=True, length=8, delay=delay)
        s.cfg_write(IRQ_ENABLE, value, may_cut=True)
        s.wait_reset()
        s.cfg_read(IRQ_ENABLE, value, 0xFF, alternative=0x80, after_write=True)
        s.cfg_read(CONTROL, 1)
    for delay in range(0, 14, 2):
        s.reset(core=False, control=True, length=8, delay=delay)
        s.cfg_read(ID, ID_VALUE, may_cut=True)
        s.wait_reset()
    traffic(bench, lines, 10, 1)
    shadow_check(bench, lines, 1)

    bench.step("core reset in each cycle of a control write")
    for delay in range(0, 14):
        value = 0x21 + delay
        s.reset(core=True, control=False, length=8, delay=delay)
        s.cfg_write(IRQ_ENABLE, value)
        s.wait_reset()
        s.cfg_read(IRQ_ENABLE, value, 0xFF, alternative=0, after_write=True)
        s.cfg_read(CONTROL, 0)
    bench.engine.core_reset()
    setup(bench)

    bench.step("both resets in each cycle of a control read")
    for delay in range(0, 14, 2):
        s.reset(core=True, control=True, length=8, delay=delay)
        s.cfg_read(ID, ID_VALUE, may_cut=True)
        s.wait_reset()
    s.cfg_read(ID, ID_VALUE)
    bench.engine.core_reset()
    setup(bench)
    traffic(bench, lines, 20, 1)
    shadow_check(bench, lines, 1)
    page_stall_held(bench)
    return bench


def page_stall_held(bench):
    """Page stall while the only access to the page waits in memory (page_busy_entry)"""
    s = bench.script
    # The first read after a core reset takes entry 0. Hold the page's first line, which the re-encryption
    # rewrites first, on a page with address bit 26 set.
    bench.step("page stall behind a held read after a core reset")
    s.noc_mode()
    s.mem_mode(read=(1, 4), write=(1, 4))
    s.reset(core=True, control=False, length=8)
    bench.engine.core_reset()
    s.wait_reset()
    base = 0x0044000000
    setup(bench, regions=((0, BASE0, META0, 2), (2, base, META0 + 4 * MB, 1)))
    page = [base + 64 * line for line in range(64)]
    for line in (0, 1, 2):
        bench.write(page[line], 1)
    for count in range(127):
        bench.write(page[9], 2)
    bench.drain()
    s.mem_hold(address=page[0])
    bench.read(page[0], 1)
    s.wait(30)
    bench.write(page[9], 2)
    s.wait(300)
    s.cfg_read(STATUS, 0x4, 0x5)
    s.mem_release()
    bench.drain()
    s.cfg_read(OVERFLOW_PAGE, (base >> 12) & 0xFFFFFFF)
    bench.check_irq_status()
    for line in (0, 1, 2):
        bench.read(page[line], 1)
    bench.read(page[9], 2)
    bench.drain()
    bench.check_line(page[0])


def case_random():
    bench = Bench("random", seed=20)
    s = bench.script
    s.watchdog(400000)
    s.noc_mode(gaps=True, w_early=True, random_ready=True)
    s.mem_mode(reorder=True, random_ready=True, read=(0, 24), write=(0, 24))
    setup(bench, keys=(1, 2, 3, 4, 5), regions=((0, BASE0, META0, 2), (5, BASE0 + 4 * MB, META0 + 4 * MB, 1),
                                               (6, BASE0 + 8 * MB, META0 + 8 * MB, 2)))
    rand = bench.random
    lines = [line_address(BASE0, rand.randrange(64), rand.randrange(64)) for _ in range(48)]
    lines += [line_address(BASE0 + 4 * MB, 0, rand.randrange(64)) for _ in range(16)]
    lines += [line_address(BASE0 + 8 * MB, rand.randrange(64), rand.randrange(64)) for _ in range(32)]
    lines = sorted(set(lines))
    bench.step("random mix of requests")
    keys = mixed_traffic(bench, lines, 700, (1, 2, 3, 4, 5))
    bench.drain()
    bench.check_irq_status()
    for address in lines:
        bench.read(address, keys.get(address, 1))
    bench.drain()
    write_stalls(bench, lines, keys)
    return bench


def write_stalls(bench, lines, keys):
    """Writes while memory holds W after one beat of a line, then while it takes W in 30% of cycles"""
    s = bench.script
    rand = bench.random
    s.noc_mode()
    page = [line_address(BASE0, 63, line) for line in range(64)]
    bench.read(page[63], 1)
    bench.drain()

    # write one line at a time, with AW, B and AR answered at once
    bench.step("memory holds W after one beat of a line")
    stalls = [(beat, cycles) for beat in range(4) for cycles in (1, 8, 14, 15, 16, 17, 24, 40)]
    for index, stall in enumerate(stalls):
        s.mem_mode(read=(0, 0), write=(0, 0), w_stall=stall)
        keys[page[index]] = rand.randrange(1, 6)
        bench.write(page[index], keys[page[index]])
        bench.drain()
    s.mem_mode(read=(0, 0), write=(0, 0))
    for address in page[:len(stalls)]:
        bench.read(address, keys[address])
    bench.drain()
    bench.check_line(page[0])

    bench.step("memory takes W in 30% of cycles")
    s.mem_mode(read=(0, 0), write=(0, 0), w_ready=30)
    for index in range(300):
        address = rand.choice(lines)
        keys[address] = rand.randrange(1, 6)
        bench.write(address, keys[address])
        if index % 100 == 99:
            bench.step("%d writes issued" % (index + 1))
    bench.drain()
    s.mem_mode(read=(0, 0), write=(0, 0))
    for address in lines:
        bench.read(address, keys.get(address, 1))
    bench.drain()
    bench.check_irq_status()


CASES = {
    "basic": case_basic,
    "latency": case_latency,
    "workload": case_workload,
    "tamper": case_tamper,
    "errors": case_errors,
    "page": case_page,
    "node": case_node,
    "evict": case_evict,
    "reset": case_reset,
    "random": case_random,
}


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    names = sys.argv[2:] or list(CASES)
    os.makedirs(output, exist_ok=True)
    for name in names:
        print("generating %s" % name, flush=True)
        bench = CASES[name]()
        bench.save(os.path.join(output, name + ".hex"))
        print("  %d commands" % len(bench.script.words), flush=True)


if __name__ == "__main__":
    main()
