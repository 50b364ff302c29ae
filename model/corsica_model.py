"""Cycle model of the Corsica-PB ports and registers.

The free lists are not visible at the ports, so a step may be told which
sub-banks have a pointer ready. Without that, every sub-bank with a free
pointer is taken as ready.
"""

from collections import deque

LANES = 4
BANKS = 4
SUBBANKS = 16
CELLS_PER_SUBBANK = 256
GROUP_CELLS = BANKS * CELLS_PER_SUBBANK
HANDLE_LATENCY = 2
READ_LATENCY = 5
FIFO_DEPTH = 2
BUFFER_DEPTH = 2
READY_FREE_COUNT = 32
READY_SETTLE_CYCLES = 8

OKAY = 0
SLVERR = 2


def make_handle(subbank, address):
    return (subbank << 8) | address


def handle_subbank(handle):
    return (handle >> 8) & 0xF


def handle_address(handle):
    return handle & 0xFF


def subbank_of(lane, bank):
    return 4 * bank + lane


def register_name(address):
    """Name of the register at a byte address, or None when unmapped."""
    address &= 0xFFC
    if address == 0x000:
        return ("STATUS", 0)
    if 0x010 <= address <= 0x01C:
        return ("THRESHOLD", (address - 0x010) >> 2)
    if 0x020 <= address <= 0x02C:
        return ("FREE_COUNT", (address - 0x020) >> 2)
    if 0x100 <= address < 0x180:
        lane = (address - 0x100) >> 5
        offset = (address - 0x100) & 0x1F
        names = {0x00: "ACCEPTED", 0x04: "WAITED", 0x08: "READ", 0x0C: "LOST", 0x10: "BAD_FREE"}
        if offset in names:
            return (names[offset], lane)
    return None


class Cell:
    def __init__(self, lane, data, accepted):
        self.lane = lane
        self.data = data
        self.accepted = accepted


class Allocation:
    def __init__(self, lane, cell, handle, cycle):
        self.lane = lane
        self.cell = cell
        self.handle = handle
        self.cycle = cycle


class Read:
    def __init__(self, lane, handle, cycle, data, bad_free):
        self.lane = lane
        self.handle = handle
        self.cycle = cycle
        self.data = data
        self.bad_free = bad_free


class SubBank:
    def __init__(self, index):
        self.index = index
        self.contents = {}
        self.reset()

    def reset(self):
        # memory contents survive a core reset
        self.fresh = 0
        self.freed = deque()
        self.allocated = [False] * CELLS_PER_SUBBANK

    @property
    def free_count(self):
        return CELLS_PER_SUBBANK - sum(self.allocated)

    def take(self, chooser=None):
        if self.fresh < CELLS_PER_SUBBANK:
            address = self.fresh
            self.fresh += 1
        elif chooser is not None:
            address = chooser(self.index, list(self.freed))
            self.freed.remove(address)
        else:
            address = self.freed.popleft()
        self.allocated[address] = True
        return address

    def release(self, address):
        """Free a pointer, returning False for a bad free."""
        if not self.allocated[address]:
            return False
        self.allocated[address] = False
        if address < self.fresh:
            self.freed.append(address)
        return True


class IngressLane:
    def __init__(self, lane):
        self.lane = lane
        self.reset()

    def reset(self):
        self.waiting = deque()
        self.last_bank = BANKS - 1

    @property
    def waiting_count(self):
        return len(self.waiting)

    @property
    def ready(self):
        return len(self.waiting) < FIFO_DEPTH

    def bank_order(self):
        return [(self.last_bank + step) % BANKS for step in range(1, BANKS + 1)]


class EgressLane:
    def __init__(self, lane):
        self.lane = lane
        self.reset()

    def reset(self):
        self.buffer = deque()

    @property
    def ready(self):
        return len(self.buffer) < BUFFER_DEPTH

    @property
    def head(self):
        return self.buffer[0] if self.buffer else None


class Counters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.accepted = [0] * LANES
        self.waited = [0] * LANES
        self.read = [0] * LANES
        self.lost = [0] * LANES
        self.bad_free = [0] * LANES

    def value(self, name, lane):
        table = {
            "ACCEPTED": self.accepted,
            "WAITED": self.waited,
            "READ": self.read,
            "LOST": self.lost,
            "BAD_FREE": self.bad_free,
        }
        return table[name][lane] & 0xFFFFFFFF


class CycleResult:
    """Port outputs of one cycle and what happened in it."""

    def __init__(self, cycle):
        self.cycle = cycle
        self.ingress_ready = [False] * LANES
        self.egress_ready = [False] * LANES
        self.handle_valid = [False] * LANES
        self.handle_id = [0] * LANES
        self.read_valid = [False] * LANES
        self.read_data = [0] * LANES
        self.read_known = [True] * LANES
        self.accepted = [False] * LANES
        self.egress_accepted = [False] * LANES
        self.allocations = [None] * LANES
        self.winners = [None] * LANES
        self.losers = [False] * LANES
        self.read_set = set()
        self.axi_clk_phase = True
        self.core_in_reset = False
        self.register_in_reset = False


class DataPath:
    """Ingress, allocation, egress and counters, outside of reset timing."""

    def __init__(self):
        self.subbanks = [SubBank(index) for index in range(SUBBANKS)]
        self.ingress = [IngressLane(lane) for lane in range(LANES)]
        self.egress = [EgressLane(lane) for lane in range(LANES)]
        self.counters = Counters()
        self.status = 0
        self.handle_pipe = deque()
        self.read_pipe = deque()
        self.cycles_since_reset = 0
        self.reset()

    def reset(self):
        for subbank in self.subbanks:
            subbank.reset()
        for lane in self.ingress:
            lane.reset()
        for lane in self.egress:
            lane.reset()
        self.counters.reset()
        self.status = 0
        self.handle_pipe.clear()
        self.read_pipe.clear()
        self.cycles_since_reset = 0

    def group_free_count(self, group):
        return sum(self.subbanks[subbank_of(group, bank)].free_count for bank in range(BANKS))

    def guaranteed_ready(self, subbank):
        """Whether the specification guarantees a ready pointer in this cycle."""
        return (self.cycles_since_reset >= READY_SETTLE_CYCLES
                and self.subbanks[subbank].free_count >= READY_FREE_COUNT)

    def arbitrate(self):
        winners = [None] * LANES
        losers = [False] * LANES
        for lane in range(LANES):
            head = self.egress[lane].head
            if head is None:
                continue
            blocked = any(
                self.egress[lower].head is not None
                and handle_subbank(self.egress[lower].head) == handle_subbank(head)
                for lower in range(lane)
            )
            if blocked:
                losers[lane] = True
            else:
                winners[lane] = head
        return winners, losers

    def step(self, cycle, ingress_valid, ingress_data, egress_valid, egress_handle,
             pointer_ready=None, chooser=None, in_reset=False):
        result = CycleResult(cycle)
        result.core_in_reset = in_reset

        # outputs from the pipelines
        while self.handle_pipe and self.handle_pipe[0].cycle + HANDLE_LATENCY < cycle:
            self.handle_pipe.popleft()
        while self.read_pipe and self.read_pipe[0].cycle + READ_LATENCY < cycle:
            self.read_pipe.popleft()
        for allocation in self.handle_pipe:
            if allocation.cycle + HANDLE_LATENCY == cycle:
                result.handle_valid[allocation.lane] = True
                result.handle_id[allocation.lane] = allocation.handle
        for read in self.read_pipe:
            if read.cycle + READ_LATENCY == cycle:
                result.read_valid[read.lane] = True
                result.read_data[read.lane] = read.data if read.data is not None else 0
                result.read_known[read.lane] = read.data is not None

        if in_reset:
            return result

        for lane in range(LANES):
            result.ingress_ready[lane] = self.ingress[lane].ready
            result.egress_ready[lane] = self.egress[lane].ready

        # arbitration and reads
        winners, losers = self.arbitrate()
        result.winners = winners
        result.losers = losers
        for lane in range(LANES):
            if losers[lane]:
                self.counters.lost[lane] += 1
            handle = winners[lane]
            if handle is None:
                continue
            self.egress[lane].buffer.popleft()
            subbank = self.subbanks[handle_subbank(handle)]
            address = handle_address(handle)
            data = subbank.contents.get(address)
            freed = subbank.release(address)
            self.counters.read[lane] += 1
            if not freed:
                self.counters.bad_free[lane] += 1
            result.read_set.add(handle_subbank(handle))
            self.read_pipe.append(Read(lane, handle, cycle, data, not freed))

        # acceptance and allocation
        for lane in range(LANES):
            ingress = self.ingress[lane]
            if ingress_valid[lane] and ingress.ready:
                ingress.waiting.append(Cell(lane, ingress_data[lane], cycle))
                result.accepted[lane] = True
                self.counters.accepted[lane] += 1
            if not ingress.waiting:
                continue
            chosen = None
            for bank in ingress.bank_order():
                subbank = subbank_of(lane, bank)
                if subbank in result.read_set:
                    continue
                if pointer_ready is not None:
                    ready = pointer_ready[subbank]
                else:
                    ready = self.subbanks[subbank].free_count > 0
                if ready and self.subbanks[subbank].free_count > 0:
                    chosen = bank
                    break
            if chosen is None:
                if result.accepted[lane]:
                    self.counters.waited[lane] += 1
                continue
            cell = ingress.waiting.popleft()
            if result.accepted[lane] and cell.accepted != cycle:
                self.counters.waited[lane] += 1
            subbank = self.subbanks[subbank_of(lane, chosen)]
            address = subbank.take(chooser)
            subbank.contents[address] = cell.data
            ingress.last_bank = chosen
            allocation = Allocation(lane, cell, make_handle(subbank.index, address), cycle)
            result.allocations[lane] = allocation
            self.handle_pipe.append(allocation)

        # handles into the holding buffers
        for lane in range(LANES):
            if egress_valid[lane] and result.egress_ready[lane]:
                self.egress[lane].buffer.append(egress_handle[lane])
                result.egress_accepted[lane] = True

        self.cycles_since_reset += 1
        return result


class RegisterBlock:
    def __init__(self):
        self.reset()

    def reset(self):
        self.threshold = [0] * LANES

    def update_status(self, datapath, clear=0):
        set_bits = 0
        for group in range(LANES):
            if self.threshold[group] and datapath.group_free_count(group) < self.threshold[group]:
                set_bits |= 1 << group
        datapath.status = (datapath.status & ~clear & 0xF) | set_bits

    def read(self, datapath, address, core_in_reset=False):
        name = register_name(address)
        if name is None:
            return 0, SLVERR
        kind, index = name
        if kind == "STATUS":
            return (0 if core_in_reset else datapath.status), OKAY
        if kind == "THRESHOLD":
            return self.threshold[index], OKAY
        if kind == "FREE_COUNT":
            return (GROUP_CELLS if core_in_reset else datapath.group_free_count(index)), OKAY
        return (0 if core_in_reset else datapath.counters.value(kind, index)), OKAY

    def write(self, datapath, address, data, strobe, core_in_reset=False):
        """Apply a write; returns the response and the STATUS bits to clear."""
        name = register_name(address)
        if name is None:
            return SLVERR, 0
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        kind, index = name
        if kind == "THRESHOLD":
            self.threshold[index] = ((self.threshold[index] & ~mask) | (data & mask)) & 0x7FF
        if kind == "STATUS" and not core_in_reset:
            return OKAY, data & mask & 0xF
        return OKAY, 0


class CorsicaModel:
    """Port-level model: the data path behind the reset and clock rules."""

    def __init__(self):
        self.datapath = DataPath()
        self.registers = RegisterBlock()
        self.cycle = 0
        # two-stage synchronizers and the registered core reset
        self.core_sync = [0, 0, 0]
        self.register_sync = [0, 0, 0]
        self.phase = True
        self.joint = True
        self.register_hold = True
        self.pending_clear = 0

    @property
    def core_in_reset(self):
        return not (self.core_sync[1] and self.core_sync[2])

    @property
    def register_in_reset(self):
        return not self.register_sync[2] or self.register_hold

    def step(self, rst_n=1, axi_rst_n=1, ingress_valid=(0, 0, 0, 0), ingress_data=(0, 0, 0, 0),
             egress_valid=(0, 0, 0, 0), egress_handle=(0, 0, 0, 0), pointer_ready=None,
             chooser=None):
        """Advance one core cycle; inputs are those sampled at the edge ending it."""
        in_reset = self.core_in_reset
        if in_reset:
            self.datapath.reset()
        result = self.datapath.step(self.cycle, ingress_valid, ingress_data, egress_valid,
                                    egress_handle, pointer_ready, chooser, in_reset)
        if in_reset:
            result.handle_valid = [False] * LANES
            result.handle_id = [0] * LANES
            result.read_valid = [False] * LANES
            result.read_data = [0] * LANES
        else:
            self.registers.update_status(self.datapath, self.pending_clear)
        self.pending_clear = 0
        result.axi_clk_phase = self.phase
        result.register_in_reset = self.register_in_reset

        # edge ending this cycle
        axi_edge = self.phase
        self.core_sync = [rst_n, self.core_sync[0], self.core_sync[1]]
        if axi_edge:
            self.register_sync = [axi_rst_n, self.register_sync[0], self.register_sync[1]]
        if not self.register_sync[2]:
            self.registers.reset()
        joint = not self.core_sync[1] and not self.register_sync[1]
        if joint:
            self.phase = True
            self.register_hold = True
        elif self.joint:
            self.phase = False
        else:
            if self.phase and self.register_hold:
                self.register_hold = False
            self.phase = not self.phase
        self.joint = joint
        self.cycle += 1
        return result

    def register_read(self, address):
        return self.registers.read(self.datapath, address, self.core_in_reset)

    def register_write(self, address, data, strobe=0xF):
        response, clear = self.registers.write(self.datapath, address, data, strobe,
                                               self.core_in_reset)
        self.pending_clear |= clear
        return response
