import random
from collections import deque
from dataclasses import dataclass, field

NUM_BANKS = 8
LINKS = 4
RELAYS = 4
RELAY_DEPTH = 64
FAB_IN_DEPTH = 6
FAB_OUT_DEPTH = 10
SCHEDULE_DEPTH = 256

STOPPED = 0
ARMED = 1
RUNNING = 2
FAILED = 3

CMD_WRITE_ENTRY = 1
CMD_START = 2
CMD_STOP = 3
CMD_SWAP = 4
CMD_RATE = 5

KIND_DIRECT = 1
KIND_TO_RELAY = 2
KIND_FORWARDED = 3

BANK_CONFLICT = 1
RELAY_CONFLICT = 2
TX_LINK_CONFLICT = 3
RX_LINK_CONFLICT = 4
RELAY_EMPTY = 5
RELAY_MISTIMED = 6
RELAY_FULL = 7
NO_CREDIT = 8
FAB_IN_EMPTY = 9
FAB_IN_FRAMING = 10
FAB_OUT_FULL = 11
RX_MISSING = 12
RX_MISMATCH = 13
RX_UNEXPECTED = 14

REG_SCHED_DATA = 0x00
REG_CMD = 0x04
REG_CONFIG = 0x05
REG_STATUS0 = 0x06
REG_STATUS1 = 0x07

# entry field offsets
TX0 = 0
TX1 = 14
RX0 = 28
RX1 = 42
FIN = 56
FOUT = 71
RW0 = 86
RW1 = 97
RR0 = 108
RR1 = 113
END = 118
TX0_RELAY = 119
TX1_RELAY = 120
FIN_LAST = 121
FOUT_LAST = 122


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Local:
    bank: int
    addr: int
    link: int


@dataclass(frozen=True)
class Fabric:
    bank_lo: int
    bank_hi: int
    addr: int


@dataclass(frozen=True)
class RelayWrite:
    buffer: int
    link: int
    padding: int = 0


@dataclass(frozen=True)
class RelayRead:
    buffer: int
    link: int


@dataclass
class Entry:
    tx0: Local = None
    tx1: Local = None
    rx0: Local = None
    rx1: Local = None
    fin: Fabric = None
    fout: Fabric = None
    rw0: RelayWrite = None
    rw1: RelayWrite = None
    rr0: RelayRead = None
    rr1: RelayRead = None
    end: bool = False
    tx0_relay: bool = False
    tx1_relay: bool = False
    fin_last: bool = False
    fout_last: bool = False

    def pack(self):
        def local(d):
            return 0 if d is None else 1 | d.bank << 1 | d.addr << 4 | d.link << 12

        def fabric(d):
            return 0 if d is None else 1 | d.bank_lo << 1 | d.bank_hi << 4 | d.addr << 7

        def relay_write(d):
            return 0 if d is None else 1 | d.buffer << 1 | d.link << 3 | d.padding << 5

        def relay_read(d):
            return 0 if d is None else 1 | d.buffer << 1 | d.link << 3

        word = local(self.tx0) << TX0 | local(self.tx1) << TX1
        word |= local(self.rx0) << RX0 | local(self.rx1) << RX1
        word |= fabric(self.fin) << FIN | fabric(self.fout) << FOUT
        word |= relay_write(self.rw0) << RW0 | relay_write(self.rw1) << RW1
        word |= relay_read(self.rr0) << RR0 | relay_read(self.rr1) << RR1
        word |= int(self.end) << END
        word |= int(self.tx0_relay) << TX0_RELAY | int(self.tx1_relay) << TX1_RELAY
        word |= int(self.fin_last) << FIN_LAST | int(self.fout_last) << FOUT_LAST
        return word

    @classmethod
    def unpack(cls, word):
        def bits(offset, width):
            return (word >> offset) & ((1 << width) - 1)

        def local(offset):
            if not bits(offset, 1):
                return None
            return Local(bits(offset + 1, 3), bits(offset + 4, 8), bits(offset + 12, 2))

        def fabric(offset):
            if not bits(offset, 1):
                return None
            return Fabric(bits(offset + 1, 3), bits(offset + 4, 3), bits(offset + 7, 8))

        def relay_write(offset):
            if not bits(offset, 1):
                return None
            return RelayWrite(bits(offset + 1, 2), bits(offset + 3, 2), bits(offset + 5, 6))

        def relay_read(offset):
            if not bits(offset, 1):
                return None
            return RelayRead(bits(offset + 1, 2), bits(offset + 3, 2))

        return cls(
            tx0=local(TX0), tx1=local(TX1), rx0=local(RX0), rx1=local(RX1),
            fin=fabric(FIN), fout=fabric(FOUT),
            rw0=relay_write(RW0), rw1=relay_write(RW1),
            rr0=relay_read(RR0), rr1=relay_read(RR1),
            end=bool(bits(END, 1)),
            tx0_relay=bool(bits(TX0_RELAY, 1)), tx1_relay=bool(bits(TX1_RELAY, 1)),
            fin_last=bool(bits(FIN_LAST, 1)), fout_last=bool(bits(FOUT_LAST, 1)))

    def bank_accesses(self):
        banks = [d.bank for d in (self.tx0, self.tx1, self.rx0, self.rx1) if d]
        for d in (self.fin, self.fout):
            if d:
                banks += [d.bank_lo, d.bank_hi]
        return banks

    def relay_accesses(self):
        return [d.buffer for d in (self.rw0, self.rw1, self.rr0, self.rr1) if d]

    def transmit_links(self):
        return [d.link for d in (self.tx0, self.tx1, self.rr0, self.rr1) if d]

    def receive_links(self):
        return [d.link for d in (self.rx0, self.rx1, self.rw0, self.rw1) if d]

    def receives(self):
        roles = (("rx0", self.rx0), ("rx1", self.rx1), ("rw0", self.rw0), ("rw1", self.rw1))
        return [(role, d) for role, d in roles if d]


def side_word(kind, frame, slot, low=0):
    return (kind & 3) << 14 | (frame & 1) << 13 | (slot & 255) << 5 | (low & 31)


def command_word(code, buffer=0, rate=0, frame=0, index=0):
    return (code & 15) << 28 | (buffer & 1) << 24 | (rate & 1) << 20 | (frame & 255) << 8 | (index & 255)


class LinkLayer:
    """Transmit side of one link layer: a finite buffer that drains one flit
    per cycle after a fixed delay, outside pause cycles, and returns a credit
    for each drained flit in the cycle it drains."""

    def __init__(self, capacity, delay):
        self.capacity = capacity
        self.delay = delay
        self.pause = set()
        self.buffer = deque()

    def drain(self, cycle):
        if self.buffer and self.buffer[0] + self.delay <= cycle and cycle not in self.pause:
            self.buffer.popleft()
            return 1
        return 0

    def arrive(self, cycle):
        self.buffer.append(cycle)
        if len(self.buffer) > self.capacity:
            raise ModelError("link layer buffer overflow")

    def reset(self):
        self.buffer.clear()


@dataclass
class PhaseSpec:
    beats: list = field(default_factory=list)
    source_stalls: set = field(default_factory=set)
    sink_busy: set = field(default_factory=set)
    link_delay: list = field(default_factory=lambda: [2] * LINKS)
    link_pause: list = field(default_factory=lambda: [set() for _ in range(LINKS)])
    rx_faults: dict = field(default_factory=dict)
    rx_extra: list = field(default_factory=list)
    events: list = field(default_factory=list)
    reset_window: tuple = None
    max_cycles: int = 200000


@dataclass
class PhaseResult:
    rx: list = field(default_factory=list)
    tx: list = field(default_factory=list)
    fout: list = field(default_factory=list)
    tready: list = field(default_factory=list)
    end: int = 0
    issued: int = 0
    stop_edge: int = None
    code: int = 0
    crossings: dict = field(default_factory=dict)


class Engine:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.tags = set()
        self.link_capacity = 16
        self.power_on()

    def new_tag(self):
        while True:
            tag = self.rng.getrandbits(32)
            if tag and tag not in self.tags:
                self.tags.add(tag)
                return tag

    def power_on(self, keep=False):
        if not keep:
            self.schedule = [[None] * SCHEDULE_DEPTH for _ in range(2)]
            self.banks = {}
        self.rate = 0
        self.active = 0
        self.config_credit = None
        self.config_lag = None
        self.core_credit = None
        self.core_lag = None
        self.staging = [None] * 4
        self.links = [LinkLayer(self.link_capacity, 2) for _ in range(LINKS)]
        self.reset_core()
        self.refused = 0

    # the core takes CONFIG during its reset and keeps it until the next
    def reset_core(self):
        self.core_credit = self.config_credit
        self.core_lag = self.config_lag
        self.active = 0
        self.state = STOPPED
        self.frame = 0
        self.frame_known = True
        self.issued = 0
        self.history = []
        self.code = 0
        self.index = 0
        self.index_alternative = None
        self.relays = [deque() for _ in range(RELAYS)]
        self.fin_fifo = deque()
        self.fout_places = 0
        self.credits = [self.core_credit] * LINKS
        self.count = 0
        self.refused = None
        self.pending_stop = None
        self.pending_swap = None
        self.start_frame = None
        self.in_flight = False
        for link in self.links:
            link.reset()

    # the core's copy of CONFIG and the running frames are not touched
    def reset_ring(self):
        self.staging = [None] * 4
        self.config_credit = None
        self.config_lag = None

    def write_config(self, credit, lag):
        self.config_credit = credit
        self.config_lag = lag

    def set_link_capacity(self, capacity):
        self.link_capacity = capacity
        for link in self.links:
            link.capacity = capacity

    def command(self, code, buffer=0, rate=0, frame=0, index=0, data=None):
        taken = self._command(code, buffer & 1, rate & 1, frame & 255, index & 255, data)
        self.refused = 0 if taken else 1
        if taken:
            self.count = (self.count + 1) & 0xFFFF
        return taken

    def _command(self, code, buffer, rate, frame, index, data):
        busy = self.state in (ARMED, RUNNING)
        if code == CMD_WRITE_ENTRY:
            if busy and buffer == self.active:
                return False
            self.schedule[buffer][index] = data
            return True
        if code == CMD_START:
            if self.state != STOPPED:
                return False
            self.state = ARMED
            self.start_frame = frame
            return True
        if code == CMD_STOP:
            if not busy:
                return False
            self.pending_stop = frame
            return True
        if code == CMD_SWAP:
            if self.state == FAILED:
                raise ModelError("swap while stopped by an error is not modelled")
            if self.state == STOPPED:
                self.active ^= 1
            else:
                self.pending_swap = frame
            return True
        if code == CMD_RATE:
            if rate == self.rate:
                raise ModelError("rate command for the current rate is not modelled")
            idle = self.state == STOPPED and self.frame_known and self.frame == frame
            idle = idle and self.fout_places == 0 and not self.in_flight
            idle = idle and all(c == self.core_credit for c in self.credits)
            if not idle:
                return False
            self.rate = rate
            return True
        return False

    def stray_flit(self):
        """A flit that arrives while no frame runs stops a stopped or armed
        sequencer, with no entry under check."""
        if self.state in (STOPPED, ARMED):
            self.state = FAILED
            self.code = RX_UNEXPECTED
            self.index = 0
            self.index_alternative = None

    def status0(self):
        """Returns the mask and the accepted values of STATUS0."""
        mask = 0x3 | 0x4 | 0x10 | 0x20 | 0xF00
        value = self.state | self.rate << 2 | self.code << 8
        if self.refused is not None:
            mask |= 0x8
            value |= self.refused << 3
        if self.frame_known:
            mask |= 0xFF << 24
            value |= (self.frame & 255) << 24
        values = [value]
        if self.code:
            mask |= 0xFF << 16
            values = [value | self.index << 16]
            if self.index_alternative is not None and self.index_alternative != self.index:
                values.append(value | self.index_alternative << 16)
        return mask, values

    def status1(self):
        return 0xFFFFFFFF, [self.count & 0xFFFF]

    def entry_at(self, buffer, index):
        word = self.schedule[buffer][index]
        if word is None:
            raise ModelError("entry %d of buffer %d read before it was written" % (index, buffer))
        return Entry.unpack(word)

    def frame_entries(self, buffer):
        entries = []
        for index in range(SCHEDULE_DEPTH):
            entry = self.entry_at(buffer, index)
            entries.append(entry)
            if entry.end:
                return entries
        raise ModelError("schedule without an end entry")

    def planned_beats(self, frames):
        """Fabric-in beats that a run of whole frames consumes, with tlast as
        the schedule expects it."""
        beats = []
        for _ in range(frames):
            for entry in self.frame_entries(self.active):
                if entry.fin:
                    beats.append((self.new_tag(), self.new_tag(), int(entry.fin_last)))
        return beats

    def check(self, entry, slot_time):
        codes = []
        banks = entry.bank_accesses()
        if len(set(banks)) != len(banks) or any(b >= NUM_BANKS for b in banks):
            codes.append(BANK_CONFLICT)
        relays = entry.relay_accesses()
        if len(set(relays)) != len(relays):
            codes.append(RELAY_CONFLICT)
        links = entry.transmit_links()
        if len(set(links)) != len(links):
            codes.append(TX_LINK_CONFLICT)
        links = entry.receive_links()
        if len(set(links)) != len(links):
            codes.append(RX_LINK_CONFLICT)
        for read in (entry.rr0, entry.rr1):
            if read:
                if not self.relays[read.buffer]:
                    codes.append(RELAY_EMPTY)
                elif self.relays[read.buffer][0][1] != slot_time:
                    codes.append(RELAY_MISTIMED)
        # a head that reaches its release slot in an entry that does not read its buffer is late
        read_buffers = {read.buffer for read in (entry.rr0, entry.rr1) if read}
        for buffer, flits in enumerate(self.relays):
            if buffer not in read_buffers and flits and flits[0][1] == slot_time:
                codes.append(RELAY_MISTIMED)
        for write in (entry.rw0, entry.rw1):
            if write and len(self.relays[write.buffer]) >= RELAY_DEPTH:
                codes.append(RELAY_FULL)
        for link in entry.transmit_links():
            if self.credits[link] is None:
                raise ModelError("credit counter unknown")
            if self.credits[link] == 0:
                codes.append(NO_CREDIT)
        if entry.fin:
            if not self.fin_fifo:
                codes.append(FAB_IN_EMPTY)
            elif self.fin_fifo[0][2] != int(entry.fin_last):
                codes.append(FAB_IN_FRAMING)
        if entry.fout and self.fout_places >= FAB_OUT_DEPTH:
            codes.append(FAB_OUT_FULL)
        return codes

    # cycle c of a frame run starts at edge S+c, where S is the edge at which the
    # frame_sync port register takes the pulse; inputs driven in cycle c act at
    # edge S+c+1, and the outputs seen in cycle c were loaded at edge S+c
    def run_phase(self, spec):
        if self.state != ARMED:
            raise ModelError("frame run without an armed sequencer")
        result = PhaseResult()
        events = {}
        for cycle, action in spec.events:
            events.setdefault(cycle, []).append(action)
        for number, link in enumerate(self.links):
            link.delay = spec.link_delay[number]
            link.pause = spec.link_pause[number]

        beats = list(spec.beats)
        position = 0
        while len(self.fin_fifo) < FAB_IN_DEPTH and position < len(beats):
            self.fin_fifo.append(beats[position])
            position += 1
        holding = position < len(beats)

        self.state = RUNNING
        self.frame = self.start_frame & 255
        self.frame_known = True
        frame = self.frame
        # a stop that names the start frame stops the sequencer at the pulse
        if self.pending_stop == frame:
            self.pending_stop = None
            self.state = STOPPED
            result.stop_edge = 1
        buffer = self.active
        index = 0
        crossing = False
        phase_issued = 0
        extra = {}
        for number, link in spec.rx_extra:
            extra.setdefault(number, []).append(link)

        transmits = {}
        entering = {}
        content = deque()
        receive_errors = {}
        access_writes = []
        quiet_after = max([0] + [max(s) for s in spec.link_pause if s]
                          + [max(spec.sink_busy) if spec.sink_busy else 0])
        last_activity = 0
        reset_at = spec.reset_window[1] if spec.reset_window else None
        cycle = 0
        while True:
            if cycle > spec.max_cycles:
                raise ModelError("frame run does not end")
            if reset_at is not None and cycle >= reset_at:
                break
            for action in events.pop(cycle, []):
                action(self, cycle)

            outputs = transmits.pop(cycle, [])
            valid = bool(content)
            going = self.state in (ARMED, RUNNING)
            tready = int(len(self.fin_fifo) < FAB_IN_DEPTH and going)
            result.tready.append(tready)
            if not holding and position < len(beats) and cycle not in spec.source_stalls:
                holding = True
            ready = cycle not in spec.sink_busy
            credit_in = [link.drain(cycle) for link in self.links]
            for link, side, tag in outputs:
                result.tx.append((cycle, link, side, tag))
                self.links[link].arrive(cycle)
                last_activity = cycle
            if any(credit_in):
                last_activity = cycle

            issue = None
            if self.state == RUNNING and cycle >= 2:
                if crossing:
                    crossing = False
                    result.crossings[frame] = cycle
                    self.frame = frame
                    if self.pending_stop == frame:
                        self.pending_stop = None
                        self.state = STOPPED
                        self.frame = frame
                        result.stop_edge = cycle + 1
                    elif self.pending_swap == frame:
                        self.pending_swap = None
                        self.active ^= 1
                        buffer = self.active
                if self.state == RUNNING:
                    entry = self.entry_at(buffer, index)
                    slot_time = self.issued & 255
                    codes = self.check(entry, slot_time)
                    late = receive_errors.get(cycle - 1)
                    if late:
                        codes += late[0]
                    if codes:
                        self.state = FAILED
                        self.code = min(codes)
                        self.index = index
                        self.index_alternative = None
                        if late and self.code == min(late[0]):
                            self.index_alternative = late[1]
                        self.frame = frame
                        self.frame_known = index != 0 or frame == (self.start_frame & 255)
                        result.stop_edge = cycle + 1
                        result.code = self.code
                    else:
                        issue = entry

            # a receive checked after the run has stopped has no entry under check
            late = receive_errors.get(cycle - 1)
            if late and self.state == STOPPED:
                self.state = FAILED
                self.code = min(late[0])
                self.index = 0
                self.index_alternative = None
                result.stop_edge = cycle + 1
                result.code = self.code

            if valid and ready:
                beat = content.popleft()
                self.fout_places -= 1
                result.fout.append((cycle,) + beat)
                last_activity = cycle
            arriving = entering.pop(cycle + 1, None)
            if arriving is not None:
                content.append(arriving)
            popped = None
            if issue and issue.fin:
                popped = self.fin_fifo.popleft()
            if holding and tready:
                self.fin_fifo.append(beats[position])
                position += 1
                holding = False
            for link in range(LINKS):
                if credit_in[link]:
                    self.credits[link] += 1

            if issue:
                edge = cycle + 1
                self._issue(issue, frame, index, edge, phase_issued, spec, extra, result,
                            transmits, entering, receive_errors, access_writes, popped)
                phase_issued += 1
                last_activity = cycle
                if issue.end:
                    frame = (frame + 1) & 255
                    index = 0
                    crossing = True
                else:
                    index += 1

            self.in_flight = bool(transmits or entering)
            pending = transmits or entering or content or any(link.buffer for link in self.links)
            if self.state != RUNNING and not pending and cycle > quiet_after:
                if cycle >= last_activity + 8 and cycle >= (result.stop_edge or 0) + 8:
                    break
            cycle += 1

        result.issued = phase_issued
        result.rx.sort()
        if reset_at is not None:
            first_unsure = spec.reset_window[0] + 1
            for access, writes in access_writes:
                if access >= first_unsure:
                    for key in writes:
                        self.banks.pop(key, None)
            result.end = reset_at
            self.reset_core()
        else:
            result.end = cycle
        return result

    def _issue(self, entry, frame, index, edge, number, spec, extra, result,
               transmits, entering, receive_errors, access_writes, popped):
        slot_time = self.issued & 255
        stamp = (frame & 1, index)
        self.history.append(stamp)
        position = len(self.history) - 1
        lag = self.core_lag
        reference = None
        if entry.receives() or number in extra:
            if lag is None:
                raise ModelError("receive with rx_lag unknown")
            if position >= lag:
                reference = self.history[position - lag]

        codes = []
        flits = {}
        for role, desc in entry.receives():
            fault = spec.rx_faults.get((number, role))
            relay = role.startswith("rw")
            if reference is None and fault != "noref":
                raise ModelError("receive without a reference entry")
            if fault == "missing":
                codes.append(RX_MISSING)
                flits[role] = None
                continue
            base = reference if reference is not None else stamp
            if relay:
                kind = KIND_TO_RELAY
            else:
                kind = self.rng.choice((KIND_DIRECT, KIND_FORWARDED))
            fb, slot = base
            if fault == "kind":
                kind = KIND_DIRECT if relay else KIND_TO_RELAY
            elif fault == "slot":
                slot = (slot + 1) & 255
            elif fault == "frame":
                fb ^= 1
            elif fault not in (None, "noref"):
                raise ModelError("unknown receive fault " + fault)
            tag = self.new_tag()
            side = side_word(kind, fb, slot, self.rng.getrandbits(5))
            result.rx.append((edge - 1, desc.link, side, tag))
            if fault is not None:
                codes.append(RX_MISMATCH)
                flits[role] = None
            else:
                flits[role] = tag
        used = set(entry.receive_links())
        for link in extra.get(number, []):
            if link in used:
                raise ModelError("unexpected flit on a receiving link")
            side = side_word(KIND_DIRECT, stamp[0], stamp[1], self.rng.getrandbits(5))
            result.rx.append((edge - 1, link, side, self.new_tag()))
            codes.append(RX_UNEXPECTED)
        if codes:
            receive_errors[edge] = (codes, index)

        access = edge + 2
        writes = []
        outputs = transmits.setdefault(edge + 4, [])
        for desc, relay in ((entry.tx0, entry.tx0_relay), (entry.tx1, entry.tx1_relay)):
            if desc:
                tag = self.banks.get((desc.bank, desc.addr))
                kind = KIND_TO_RELAY if relay else KIND_DIRECT
                outputs.append((desc.link, side_word(kind, frame, index), tag))
                self.credits[desc.link] -= 1
        for read in (entry.rr0, entry.rr1):
            if read:
                tag, _ = self.relays[read.buffer].popleft()
                outputs.append((read.link, side_word(KIND_FORWARDED, frame, index), tag))
                self.credits[read.link] -= 1
        outputs.sort()
        if not outputs:
            del transmits[edge + 4]
        if entry.fout:
            lo = self.banks.get((entry.fout.bank_lo, entry.fout.addr))
            hi = self.banks.get((entry.fout.bank_hi, entry.fout.addr))
            entering[edge + 4] = (int(entry.fout_last), hi, lo)
            self.fout_places += 1
        for role in ("rx0", "rx1"):
            desc = getattr(entry, role)
            if desc:
                key = (desc.bank, desc.addr)
                writes.append(key)
                if flits[role] is None:
                    self.banks.pop(key, None)
                else:
                    self.banks[key] = flits[role]
        if entry.fin:
            lo, hi, _ = popped
            for bank, tag in ((entry.fin.bank_lo, lo), (entry.fin.bank_hi, hi)):
                writes.append((bank, entry.fin.addr))
                self.banks[(bank, entry.fin.addr)] = tag
        for role in ("rw0", "rw1"):
            desc = getattr(entry, role)
            if desc:
                release = (slot_time + 2 + desc.padding) & 255
                self.relays[desc.buffer].append((flits[role], release))
        access_writes.append((access, writes))
        self.issued += 1
