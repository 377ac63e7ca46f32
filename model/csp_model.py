from collections import deque
from dataclasses import dataclass, field
from enum import Enum

TRK_ENTRIES = 32
BANKS = 4
SETS = 128
WAYS = 2
WORDS = 8
WORD_MASK = (1 << 64) - 1
ENGINE_RETURN_SLOTS = 4
SNOOP_SLOTS = 4
BANK_QUEUE_DEPTH = 8
D2H_CREDIT_MAX = 63
DECLINE_SLOTS = 16
DECLINE_ID_BASE = 32
COUNTER_MAX = 0xFFFF
INITIAL_CREDITS = {"h2d_req": 6, "h2d_data": 6, "h2d_rsp": 4}
D2H_CHANNELS = ("d2h_req", "d2h_rsp", "d2h_data")

# host request opcodes
STASH = 0
PREFETCH = 1
SNP_INV = 2
SNP_DATA = 3
SNP_CUR = 4

# line states, also the granted state of a GO (0 is a GO error)
I = 0
S = 1
E = 2
M = 3

# device requests
RD_SHARED = 0
OWN_NO_DATA = 2

# device responses
STASH_ACCEPT = 0
STASH_DECLINE = 1
SNOOP_RESPONSE = 2

# engine response status
OK = 0
CORRECTED = 1
UNCORRECTABLE = 2

# inject modes
INJECT_OFF = 0
INJECT_DATA_SINGLE = 1
INJECT_DATA_DOUBLE = 2
INJECT_TAG_PARITY = 3

# registers
REG_ID = 0x000
REG_STATUS = 0x004
REG_IRQ_MASK = 0x008
REG_INJECT = 0x00C
REG_CNT_CORR = 0x010
REG_CNT_UNCORR = 0x014
REG_CNT_PARITY = 0x018
REG_TRK_LIVE = 0x01C
REG_READY = 0x020
ID_VALUE = 0x43535001

STATUS_CORRECTED = 1 << 0
STATUS_UNCORRECTABLE = 1 << 1
STATUS_PARITY = 1 << 2
STATUS_MEMORY = 1 << 3
STATUS_PROTOCOL = 1 << 4
STATUS_MASK = 0x1F


class StimulusError(Exception):
    pass


def split_address(line_address):
    return line_address & 3, line_address >> 2 & (SETS - 1), line_address >> 9


def parity(value):
    return value.bit_count() & 1


# sec-ded (72,64) is hamming over positions 1 to 71 with overall parity in check bit 7
DATA_POSITIONS = [position for position in range(1, 72) if position & (position - 1)]
POSITION_TO_BIT = {position: bit for bit, position in enumerate(DATA_POSITIONS)}
CHECK_MASKS = [
    sum(1 << bit for bit, position in enumerate(DATA_POSITIONS) if position >> check & 1)
    for check in range(7)
]


def encode_word(word):
    check = 0
    for index, mask in enumerate(CHECK_MASKS):
        check |= parity(word & mask) << index
    return check | (parity(word) ^ parity(check)) << 7


def decode_word(word, check):
    syndrome = 0
    for index, mask in enumerate(CHECK_MASKS):
        syndrome |= (parity(word & mask) ^ (check >> index & 1)) << index
    odd = parity(word) ^ parity(check)

    if not odd:
        return word, OK if syndrome == 0 else UNCORRECTABLE
    if syndrome & (syndrome - 1) == 0:
        return word, CORRECTED
    if syndrome in POSITION_TO_BIT:
        return word ^ 1 << POSITION_TO_BIT[syndrome], CORRECTED
    return word, UNCORRECTABLE


def tag_parity(tag, state):
    return parity(tag << 2 | state)


@dataclass(frozen=True)
class D2HRequest:
    opcode: int
    address: int
    cqid: int


@dataclass(frozen=True)
class D2HResponse:
    opcode: int
    uqid: int
    state: int = I
    forward: bool = False


@dataclass(frozen=True)
class D2HData:
    uqid: int
    data: int
    poison: bool = False


@dataclass(frozen=True)
class MemoryWrite:
    awid: int
    address: int
    data: int


@dataclass(frozen=True)
class EngineResponse:
    tag: int
    status: int
    data: int | None = None


@dataclass(frozen=True)
class CreditReturn:
    channel: str


class Way:
    __slots__ = ("tag", "state", "parity", "words", "checks")

    def __init__(self):
        self.tag = 0
        self.state = I
        self.parity = 0
        self.words = [0] * WORDS
        self.checks = [0] * WORDS


class Bank:
    def __init__(self):
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.round_robin = 0
        self.queue = deque()

    def lookup(self, set_index, tag):
        ways = self.sets[set_index]
        states = []
        parity_error = False
        for way in ways:
            if way.parity != tag_parity(way.tag, way.state):
                parity_error = True
                states.append(I)
            else:
                states.append(way.state)
        hit = next((index for index in range(WAYS) if states[index] != I and ways[index].tag == tag), None)
        return hit, states, parity_error

    def victim(self, states):
        if I in states:
            return states.index(I), False
        clean = [index for index in range(WAYS) if states[index] != M]
        if len(clean) == 1:
            return clean[0], False
        if clean:
            return self.round_robin, True
        return None, False

    def write_tag(self, set_index, way_index, tag, state, inject):
        # a way that fails parity is written back as invalid with the set word
        for other in self.sets[set_index]:
            if other.parity != tag_parity(other.tag, other.state):
                other.tag = 0
                other.state = I
                other.parity = 0
        way = self.sets[set_index][way_index]
        way.tag = tag
        way.state = state
        way.parity = tag_parity(tag, state) ^ (inject == INJECT_TAG_PARITY)

    def write_line(self, set_index, way_index, tag, state, data, inject):
        self.write_tag(set_index, way_index, tag, state, inject)
        way = self.sets[set_index][way_index]
        way.words = [data >> 64 * index & WORD_MASK for index in range(WORDS)]
        way.checks = [encode_word(word) for word in way.words]
        if inject == INJECT_DATA_SINGLE:
            way.words[0] ^= 1
        elif inject == INJECT_DATA_DOUBLE:
            way.words[0] ^= 3

    def read_line(self, set_index, way_index):
        way = self.sets[set_index][way_index]
        data = 0
        status = OK
        for index in range(WORDS):
            word, word_status = decode_word(way.words[index], way.checks[index])
            data |= word << 64 * index
            status = max(status, word_status)
        return data, status


class EntryState(Enum):
    FREE = 0
    LOOKUP = 1
    ISSUE = 2
    UPGRADE = 3
    COMPLETE = 4


class Origin(Enum):
    ENGINE_READ = 0
    ENGINE_WRITE = 1
    PREFETCH = 2


@dataclass
class Entry:
    index: int
    state: EntryState = EntryState.FREE
    serial: int = 0
    address: int = 0
    origin: Origin = Origin.PREFETCH
    engine_tag: int = 0
    opcode: int = RD_SHARED
    have_go: bool = False
    go_state: int = I
    have_data: bool = False
    request_data: int = 0
    fill_data: int = 0
    install_state: int = I
    superseded: bool = False
    stash_ahead: bool = False

    @property
    def write(self):
        return self.origin == Origin.ENGINE_WRITE

    # an owned install replaces a present line
    @property
    def owned(self):
        return self.write or self.go_state == M

    def line(self):
        return self.request_data if self.write else self.fill_data


@dataclass
class InstallFlight:
    index: int
    address: int
    origin: Origin
    engine_tag: int
    install_state: int
    line: int
    owned: bool
    writing: bool = False


@dataclass
class Snoop:
    opcode: int
    address: int
    uqid: int
    bank_answer: tuple | None = None
    tracker_answers: list = field(default_factory=list)
    waiting: list = field(default_factory=list)
    memory_holds: list = field(default_factory=list)
    answer: tuple | None = None


@dataclass
class BankOperation:
    kind: str
    address: int
    uqid: int = 0
    dirty: bool = False
    data: int = 0
    entry: int = 0
    serial: int = 0
    snoop: Snoop | None = None


@dataclass
class HostRequest:
    opcode: int
    address: int
    uqid: int
    data: int | None
    dirty: bool


@dataclass
class EngineRequest:
    address: int
    tag: int
    write: bool
    data: int


class Registers:
    def __init__(self):
        self.irq_mask = 0
        self.inject = INJECT_OFF
        self.reset_core()

    def reset_core(self):
        self.status = 0
        self.corrected_count = 0
        self.uncorrectable_count = 0
        self.parity_count = 0

    def reset_config(self):
        self.irq_mask = 0
        self.inject = INJECT_OFF

    def cycle(self, set_bits=0, clear_bits=0, corrected=0, uncorrectable=0, parity_errors=0):
        # a status bit set and cleared in the same cycle stays set
        self.status = (self.status & ~clear_bits | set_bits) & STATUS_MASK
        self.corrected_count = min(COUNTER_MAX, self.corrected_count + corrected)
        self.uncorrectable_count = min(COUNTER_MAX, self.uncorrectable_count + uncorrectable)
        self.parity_count = min(COUNTER_MAX, self.parity_count + parity_errors)

    @property
    def irq(self):
        return bool(self.status & self.irq_mask)


class Block:
    def __init__(self, entries=TRK_ENTRIES, revision="A"):
        if not 24 <= entries <= 32:
            raise ValueError("tracker entries must be 24 to 32")
        if revision not in ("A", "B"):
            raise ValueError("revision must be A or B")
        self.entry_count = entries
        self.revision = revision
        self.registers = Registers()
        self.engine_waiting = deque()
        self.engine_ready = True
        self.install_hold = False
        self.serial = 0
        self._output = []
        self.reset_core()

    # resets

    def reset_core(self):
        self.banks = [Bank() for _ in range(BANKS)]
        self.entries = [Entry(index) for index in range(self.entry_count)]
        self.ingress = deque()
        self.snoops = deque()
        self.inflight = {}
        self.flights = {}
        self.engine_returns = deque()
        self.read_slots_used = 0
        self.requests_out = deque()
        self.responses_out = deque()
        self.d2h_credits = dict.fromkeys(D2H_CHANNELS, 0)
        self.host_credits = dict.fromkeys(INITIAL_CREDITS, 0)
        self.registers.reset_core()
        self.ready = False

    def reset_config(self):
        self.registers.reset_config()

    def finish_sweep(self):
        self._output = []
        if self.ready:
            raise StimulusError("sweep already finished")
        self.ready = True
        for channel, count in INITIAL_CREDITS.items():
            for _ in range(count):
                self._return_credit(channel)
        return self._finish()

    # host link

    def host_credit(self, channel, count=1):
        self._output = []
        if not self.ready:
            raise StimulusError("d2h credit returned before the block's first credit")
        if self.d2h_credits[channel] + count > D2H_CREDIT_MAX:
            raise StimulusError(f"{channel} credits beyond {D2H_CREDIT_MAX}")
        self.d2h_credits[channel] += count
        return self._finish()

    def host_request(self, opcode, address, uqid, data=None, dirty=False):
        self._output = []
        if (opcode == STASH) != (data is not None):
            raise StimulusError("a stash and only a stash carries a data flit in its cycle")
        self._take_credit("h2d_req")
        if opcode == STASH:
            self._take_credit("h2d_data")
        self.ingress.append(HostRequest(opcode, address, uqid, data, dirty))
        return self._finish()

    def stash(self, address, uqid, data, dirty=False):
        return self.host_request(STASH, address, uqid, data=data, dirty=dirty)

    def prefetch(self, address, uqid):
        return self.host_request(PREFETCH, address, uqid)

    def snoop(self, opcode, address, uqid):
        return self.host_request(opcode, address, uqid)

    def go(self, cqid, state):
        self._output = []
        self._take_credit("h2d_rsp")
        self._return_credit("h2d_rsp")
        entry = self._live_entry(cqid)
        if entry is None:
            self.registers.cycle(set_bits=STATUS_PROTOCOL)
        elif entry.state != EntryState.UPGRADE or entry.have_go:
            raise StimulusError(f"GO not expected by entry {entry.index}")
        else:
            entry.have_go = True
            entry.go_state = state
            self._check_complete(entry)
        return self._finish()

    def fill(self, cqid, data):
        self._output = []
        self._take_credit("h2d_data")
        self._return_credit("h2d_data")
        entry = self._live_entry(cqid)
        if entry is None or entry.state != EntryState.UPGRADE or entry.have_data or entry.write:
            self.registers.cycle(set_bits=STATUS_PROTOCOL)
        else:
            entry.have_data = True
            entry.fill_data = data
            self._check_complete(entry)
        return self._finish()

    # engine port

    def engine_request(self, address, tag, write=False, data=0):
        self._output = []
        self.engine_waiting.append(EngineRequest(address, tag, write, data))
        return self._finish()

    def set_engine_ready(self, ready):
        self._output = []
        self.engine_ready = ready
        return self._finish()

    # memory write port

    def memory_response(self, awid, bresp=0):
        self._output = []
        if awid not in self.inflight:
            raise StimulusError(f"write response for idle id {awid}")
        del self.inflight[awid]
        if bresp:
            self.registers.cycle(set_bits=STATUS_MEMORY)
        if awid < DECLINE_ID_BASE:
            self._flight_done(self.flights.pop(awid))
        return self._finish()

    # tracker install window

    def set_install_hold(self, hold):
        self._output = []
        self.install_hold = hold
        return self._finish()

    # registers

    def read_register(self, offset):
        registers = self.registers
        values = {
            REG_ID: ID_VALUE,
            REG_STATUS: registers.status,
            REG_IRQ_MASK: registers.irq_mask,
            REG_INJECT: registers.inject,
            REG_CNT_CORR: registers.corrected_count,
            REG_CNT_UNCORR: registers.uncorrectable_count,
            REG_CNT_PARITY: registers.parity_count,
            REG_TRK_LIVE: self.live_count(),
            REG_READY: int(self.ready),
        }
        return values.get(offset & ~3, 0)

    def write_register(self, offset, value, strobe=0xF):
        byte_mask = sum(0xFF << 8 * byte for byte in range(4) if strobe >> byte & 1)
        value &= byte_mask
        registers = self.registers
        offset &= ~3
        if offset == REG_STATUS:
            registers.cycle(clear_bits=value)
        elif offset == REG_IRQ_MASK:
            registers.irq_mask = (registers.irq_mask & ~byte_mask | value) & STATUS_MASK
        elif offset == REG_INJECT:
            registers.inject = (registers.inject & ~byte_mask | value) & 3

    @property
    def irq(self):
        return self.registers.irq

    def live_count(self):
        return sum(entry.state != EntryState.FREE for entry in self.entries)

    # credits and output

    def _take_credit(self, channel):
        if self.host_credits[channel] == 0:
            raise StimulusError(f"{channel} flit without a credit")
        self.host_credits[channel] -= 1

    def _return_credit(self, channel):
        self.host_credits[channel] += 1
        self._output.append(CreditReturn(channel))


    def _memory_write(self, awid, address, data):
        self.inflight[awid] = address
        self._output.append(MemoryWrite(awid, address << 6, data))

    def _engine_response(self, response, read):
        self.engine_returns.append((response, read))

    def _finish(self):
        progress = True
        while progress:
            progress = self._run_banks()
            progress |= self._convert_waiting_snoops()
            progress |= self._release_snoop_responses()
            progress |= self._issue_upgrades()
            progress |= self._issue_installs()
            progress |= self._admit_engine()
            progress |= self._run_ingress()
            progress |= self._release_engine_responses()

        credits = self.d2h_credits
        while self.requests_out and credits["d2h_req"]:
            credits["d2h_req"] -= 1
            self._output.append(self.requests_out.popleft())

        # a forwarded line leaves with its snoop response and needs both credits
        while self.responses_out and credits["d2h_rsp"]:
            response, data = self.responses_out[0]
            if data is not None and not credits["d2h_data"]:
                break
            self.responses_out.popleft()
            credits["d2h_rsp"] -= 1
            self._output.append(response)
            if data is not None:
                credits["d2h_data"] -= 1
                self._output.append(data)
        return self._output

    def _room(self, bank, install=False):
        if install:
            return len(bank.queue) < BANK_QUEUE_DEPTH
        return sum(operation.kind != "install" for operation in bank.queue) < BANK_QUEUE_DEPTH - 1

    def _run_ingress(self):
        progress = False
        while self.ready and self.ingress:
            request = self.ingress[0]
            bank = self.banks[split_address(request.address)[0]]
            if request.opcode <= SNP_CUR and not self._room(bank):
                break
            snooping = request.opcode in (SNP_INV, SNP_DATA, SNP_CUR)
            if snooping and (len(self.snoops) == SNOOP_SLOTS or any(snoop.waiting for snoop in self.snoops)):
                break
            self.ingress.popleft()
            progress = True

            if request.opcode == STASH:
                self._match_stash(request.address)
                operation = BankOperation("stash", request.address, request.uqid, request.dirty, request.data)
                bank.queue.append(operation)
                self._return_credit("h2d_data")
            elif request.opcode == PREFETCH:
                entry = self._allocate(request.address, Origin.PREFETCH)
                if entry is not None:
                    bank.queue.append(BankOperation("prefetch", request.address, entry=entry.index, serial=entry.serial))
            elif snooping:
                snoop = Snoop(request.opcode, request.address, request.uqid)
                self.snoops.append(snoop)
                bank.queue.append(BankOperation("snoop", request.address, snoop=snoop))
            else:
                self.registers.cycle(set_bits=STATUS_PROTOCOL)
            self._return_credit("h2d_req")
        return progress

    # A stash that meets an entry after its GO, or a read-shared entry after its fill, carries the newer
    # line, so the entry installs nothing. One that meets a read-shared entry before both drops a clean
    # install and keeps an owned one.
    def _match_stash(self, address):
        for entry in self.entries:
            if entry.address != address or entry.state not in (EntryState.UPGRADE, EntryState.COMPLETE):
                continue
            if entry.write:
                if entry.have_go:
                    self._free(entry)
            elif entry.have_go or entry.have_data:
                entry.superseded = True
                if entry.state == EntryState.COMPLETE:
                    self._free(entry)
            else:
                entry.stash_ahead = True

    def _note_lookup(self, parity_error):
        if parity_error:
            self.registers.cycle(set_bits=STATUS_PARITY, parity_errors=1)

    def _note_read(self, status):
        if status == CORRECTED:
            self.registers.cycle(set_bits=STATUS_CORRECTED, corrected=1)
        elif status == UNCORRECTABLE:
            self.registers.cycle(set_bits=STATUS_UNCORRECTABLE, uncorrectable=1)

    # tracker entries

    def _allocate(self, address, origin, engine_tag=0, data=0):
        entry = next((entry for entry in self.entries if entry.state == EntryState.FREE), None)
        if entry is None:
            return None
        self.serial += 1
        self.entries[entry.index] = Entry(
            entry.index,
            state=EntryState.LOOKUP,
            serial=self.serial,
            address=address,
            origin=origin,
            engine_tag=engine_tag,
            request_data=data,
        )
        return self.entries[entry.index]

    def _live_entry(self, cqid):
        index = cqid & 0x1F
        if index >= self.entry_count or self.entries[index].state == EntryState.FREE:
            return None
        return self.entries[index]

    def _free(self, entry):
        if entry.origin == Origin.ENGINE_WRITE:
            self._engine_response(EngineResponse(entry.engine_tag, OK), read=False)
        self.entries[entry.index] = Entry(entry.index)

    def _flight_done(self, flight):
        if flight.origin == Origin.ENGINE_WRITE:
            self._engine_response(EngineResponse(flight.engine_tag, OK), read=False)

    def _check_complete(self, entry):
        if not entry.have_go:
            return
        if entry.write:
            if entry.go_state != I:
                entry.install_state = M
                entry.state = EntryState.COMPLETE
            else:
                self._free(entry)
            return
        if not entry.have_data:
            return
        if entry.origin == Origin.ENGINE_READ:
            self._engine_response(EngineResponse(entry.engine_tag, OK, entry.fill_data), read=True)
        if entry.go_state == I or entry.superseded or entry.stash_ahead and not entry.owned:
            self._free(entry)
        else:
            entry.install_state = entry.go_state
            entry.state = EntryState.COMPLETE

    def _issue_upgrades(self):
        progress = False
        for entry in self.entries:
            if entry.state == EntryState.ISSUE and entry.address not in self.inflight.values():
                self.requests_out.append(D2HRequest(entry.opcode, entry.address, entry.index))
                entry.state = EntryState.UPGRADE
                progress = True
        return progress

    # An install waits while a snoop is queued for its bank, whose answer may still change it, and for
    # the result of its entry's previous install. Its entry is freed as it is queued, and the install
    # goes on in a record of its own.
    def _issue_installs(self):
        if self.install_hold:
            return False
        progress = False
        for entry in self.entries:
            bank = self.banks[split_address(entry.address)[0]]
            snooped = any(operation.kind == "snoop" for operation in bank.queue)
            if (entry.state == EntryState.COMPLETE and entry.index not in self.flights and not snooped
                    and self._room(bank, install=True)):
                bank.queue.append(BankOperation("install", entry.address, entry=entry.index, serial=entry.serial))
                self.flights[entry.index] = InstallFlight(entry.index, entry.address, entry.origin, entry.engine_tag,
                                                          entry.install_state, entry.line(), entry.owned)
                self.entries[entry.index] = Entry(entry.index)
                progress = True
        return progress

    # engine interface

    def _admit_engine(self):
        progress = False
        while self.ready and self.engine_waiting:
            request = self.engine_waiting[0]
            if any(entry.state != EntryState.FREE and entry.address == request.address for entry in self.entries):
                break
            if not request.write and self.read_slots_used == ENGINE_RETURN_SLOTS:
                break
            origin = Origin.ENGINE_WRITE if request.write else Origin.ENGINE_READ
            bank = self.banks[split_address(request.address)[0]]
            if not self._room(bank):
                break
            entry = self._allocate(request.address, origin, request.tag, request.data)
            if entry is None:
                break
            self.engine_waiting.popleft()
            if not request.write:
                self.read_slots_used += 1
            kind = "engine_write" if request.write else "engine_read"
            bank.queue.append(BankOperation(kind, request.address, entry=entry.index, serial=entry.serial))
            progress = True
        return progress

    def _release_engine_responses(self):
        progress = False
        while self.engine_ready and self.engine_returns:
            response, read = self.engine_returns.popleft()
            if read:
                self.read_slots_used -= 1
            self._output.append(response)
            progress = True
        return progress

    # banks

    def _run_banks(self):
        progress = False
        for bank in self.banks:
            while bank.queue and self._bank_step(bank, bank.queue[0]):
                bank.queue.popleft()
                progress = True
        return progress

    def _bank_step(self, bank, operation):
        _, set_index, tag = split_address(operation.address)
        hit, states, parity_error = bank.lookup(set_index, tag)
        inject = self.registers.inject
        entry = self.entries[operation.entry]

        flight = self.flights.get(operation.entry) if operation.kind == "install" else None

        # a line goes to memory only with a free id and no earlier write of it in flight
        to_memory = hit is None and bank.victim(states)[0] is None and (
            operation.kind == "stash"
            or flight is not None
            and flight.owned
        )
        if operation.kind == "stash" and hit is None and self._victim_read(bank, set_index, states):
            to_memory = True
        slot = next((slot for slot in range(DECLINE_SLOTS) if DECLINE_ID_BASE + slot not in self.inflight), None)
        if to_memory and (operation.address in self.inflight.values() or operation.kind == "stash" and slot is None):
            return False
        self._note_lookup(parity_error)

        if operation.kind == "stash":
            if to_memory:
                self.responses_out.append((D2HResponse(STASH_DECLINE, operation.uqid), None))
                self._memory_write(DECLINE_ID_BASE + slot, operation.address, operation.data)
                return True
            way, uses_round_robin = (hit, False) if hit is not None else bank.victim(states)
            bank.round_robin ^= uses_round_robin
            state = M if operation.dirty else E
            bank.write_line(set_index, way, tag, state, operation.data, inject)
            self.responses_out.append((D2HResponse(STASH_ACCEPT, operation.uqid), None))
            return True

        if operation.kind == "snoop":
            self._bank_snoop(bank, operation.snoop, set_index, tag, hit, states)
            return True

        if operation.kind == "install":
            self._bank_install(bank, flight, set_index, tag, hit, states)
            return True
        if entry.serial != operation.serial:
            return True
        if hit is not None and operation.kind == "prefetch":
            self._free(entry)
        elif hit is not None and operation.kind == "engine_read":
            data, status = bank.read_line(set_index, hit)
            self._note_read(status)
            self._engine_response(EngineResponse(entry.engine_tag, status, data), read=True)
            self._free(entry)
        elif hit is not None and operation.kind == "engine_write" and states[hit] in (E, M):
            bank.write_line(set_index, hit, tag, M, entry.request_data, inject)
            self._free(entry)
        elif operation.kind == "prefetch" and any(
            other.state != EntryState.FREE and other.index != entry.index and other.address == operation.address
            for other in self.entries
        ):
            self._free(entry)
        else:
            entry.opcode = OWN_NO_DATA if operation.kind == "engine_write" else RD_SHARED
            entry.state = EntryState.ISSUE
        return True

    def _victim_read(self, bank, set_index, states):
        """Revision B keeps a full set while an engine read of it waits behind the stash."""
        if self.revision != "B" or I in states:
            return False
        behind = list(bank.queue)[1:]
        return any(operation.kind == "engine_read" and split_address(operation.address)[1] == set_index for operation in behind)

    def _bank_install(self, bank, flight, set_index, tag, hit, states):
        inject = self.registers.inject
        if hit is not None:
            if flight.owned:
                bank.write_line(set_index, hit, tag, flight.install_state, flight.line, inject)
            self._flight_done(self.flights.pop(flight.index))
            return
        way, uses_round_robin = bank.victim(states)
        if way is not None:
            bank.round_robin ^= uses_round_robin
            bank.write_line(set_index, way, tag, flight.install_state, flight.line, inject)
            self._flight_done(self.flights.pop(flight.index))
        elif flight.owned:
            self._memory_write(flight.index, flight.address, flight.line)
            flight.writing = True
        else:
            self._flight_done(self.flights.pop(flight.index))

    def _bank_snoop(self, bank, snoop, set_index, tag, hit, states):
        prior = I if hit is None else states[hit]
        forward = prior == M
        data = None
        poison = False
        if forward:
            data, status = bank.read_line(set_index, hit)
            self._note_read(status)
            poison = status == UNCORRECTABLE
        if snoop.opcode == SNP_INV:
            after = I
        elif snoop.opcode == SNP_DATA and prior in (E, M):
            after = S
        else:
            after = prior
        if after != prior:
            bank.write_tag(set_index, hit, tag, after, self.registers.inject)
        snoop.bank_answer = (prior, forward, data, poison)

        # tracker match, taken in bank order
        snoop.memory_holds = [(awid, address) for awid, address in self.inflight.items() if address == snoop.address]
        for entry in self.entries:
            if entry.state == EntryState.FREE or entry.address != snoop.address:
                continue
            if self._snoop_waits(entry):
                snoop.waiting.append((entry.index, entry.serial))
            elif entry.state == EntryState.COMPLETE:
                snoop.tracker_answers.append(self._buffer_answer(entry, snoop.opcode))
        self._try_resolve(snoop)

    def _snoop_waits(self, entry):
        return entry.state == EntryState.UPGRADE and entry.have_go

    def _buffer_answer(self, entry, opcode):
        prior = entry.install_state
        data = entry.line() if prior == M else None
        if opcode == SNP_INV:
            self._free(entry)
        elif opcode == SNP_DATA and prior in (E, M):
            entry.install_state = S
        return prior, data, entry.owned

    def _convert_waiting_snoops(self):
        progress = False
        for snoop in self.snoops:
            still_waiting = []
            for index, serial in snoop.waiting:
                entry = self.entries[index]
                if entry.serial != serial:
                    progress = True
                elif entry.state == EntryState.COMPLETE:
                    snoop.tracker_answers.append(self._buffer_answer(entry, snoop.opcode))
                    progress = True
                else:
                    still_waiting.append((index, serial))
            snoop.waiting = still_waiting
            progress |= self._try_resolve(snoop)
        return progress

    def _try_resolve(self, snoop):
        if snoop.answer is not None or snoop.bank_answer is None or snoop.waiting:
            return False
        if any(self.inflight.get(awid) == address for awid, address in snoop.memory_holds):
            return False
        bank_state, bank_forward, bank_data, bank_poison = snoop.bank_answer
        state = max([bank_state] + [prior for prior, _, _ in snoop.tracker_answers])
        written = [data for _, data, owned in snoop.tracker_answers if data is not None and owned]

        # forward the line that the install rule keeps
        if written:
            snoop.answer = (state, True, written[0], False)
        elif bank_forward:
            snoop.answer = (state, True, bank_data, bank_poison)
        else:
            snoop.answer = (state, False, None, False)
        return True

    def _release_snoop_responses(self):
        progress = False
        while self.snoops and self.snoops[0].answer is not None:
            snoop = self.snoops.popleft()
            state, forward, data, poison = snoop.answer
            response = D2HResponse(SNOOP_RESPONSE, snoop.uqid, state, forward)
            self.responses_out.append((response, D2HData(snoop.uqid, data, poison) if forward else None))
            progress = True
        return progress
