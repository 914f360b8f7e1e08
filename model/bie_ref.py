#!/usr/bin/env python3
# Laager-BIE reference model

import argparse
import sys

BANKS = 8
SETS = 256
WAYS = 4
TRACKER_MAX = 32
ACC_SLOT_MAX = 30
LINE_SLOTS = 32
GEN_MOD = 128
COUNT_MAX = 0xFFFF

HS_I, HS_S, HS_E, HS_BI = 0, 1, 2, 3
STATE_NAMES = {HS_I: "I", HS_S: "S", HS_E: "E", HS_BI: "BI"}

REQ_MEMINV, REQ_MEMRD = 0x0, 0x1
SNP_NOOP, SNP_DATA, SNP_CUR, SNP_INV = 0, 1, 2, 3
META_I, META_ANY, META_S = 0b00, 0b10, 0b11
# Any and the reserved 01 leave E
META_STATES = {META_I: HS_I, META_S: HS_S}
META_NAMES = {"I": META_I, "S": META_S, "Any": META_ANY}
BIRSP_I, BIRSP_S = 0x0, 0x1
BISNP_DATA, BISNP_INV = 0x1, 0x2
NDR_CMP, NDR_CMP_S, NDR_CMP_E, NDR_BICONFLICTACK = 0x0, 0x1, 0x2, 0x4
ACC_RSP_CMP, ACC_RSP_DATA = 0, 1

REG_ID, REG_SETTINGS, REG_STATUS0, REG_STATUS1 = 0x000, 0x004, 0x008, 0x00C
ID_VALUE = 0x4C420100
SETTINGS_DEFAULT = 0x00011E20
SETTINGS_MASK = 0x0003FFFF

OPCODES = {"MemInv": REQ_MEMINV, "MemRd": REQ_MEMRD}
SNPTYPES = {"SnpNoOp": SNP_NOOP, "SnpData": SNP_DATA, "SnpCur": SNP_CUR, "SnpInv": SNP_INV}
NDR_NAMES = {NDR_CMP: "Cmp", NDR_CMP_S: "Cmp-S", NDR_CMP_E: "Cmp-E",
             NDR_BICONFLICTACK: "BIConflictAck"}


def split_line(addr):
    return addr & 0x7, (addr >> 3) & 0xFF, addr >> 11


def join_line(bank, set_index, tag):
    return (tag << 11) | (set_index << 3) | bank


class Way:
    def __init__(self, tag=0, state=HS_I, parity_ok=True):
        self.tag = tag
        self.state = state
        self.parity_ok = parity_ok

    def copy(self):
        return Way(self.tag, self.state, self.parity_ok)


class BiEntry:
    def __init__(self, index, generation, addr, kind):
        self.index = index
        self.generation = generation
        self.addr = addr
        self.kind = kind
        self.acc_tag = None
        self.write_data = None
        self.birsp = None
        self.writeback = None
        self.host_waiters = []

    @property
    def bitag(self):
        return (self.generation << 5) | self.index


class HostRequest:
    def __init__(self, opcode, snptype, tag, addr):
        self.opcode = opcode
        self.snptype = snptype
        self.tag = tag
        self.addr = addr


class AccRequest:
    def __init__(self, write, tag, addr, data=None):
        self.write = write
        self.tag = tag
        self.addr = addr
        self.data = data


class Engine:
    def __init__(self, bi_depth=32, host_depth=32, generation=0):
        assert 24 <= bi_depth <= TRACKER_MAX and 24 <= host_depth <= TRACKER_MAX
        self.bi_depth = bi_depth
        self.host_depth = host_depth
        self.generation = generation
        self.fclk_settings = SETTINGS_DEFAULT
        self.events = []
        self.mclk_reset()

    # reset each domain

    def mclk_reset(self):
        self.filter = {}
        self.victim_pointer = [0] * BANKS
        self.entries = {}
        self.blocked_count = 0
        self.memwr_waiting = {}
        self.host_lane = []
        self.acc_lane = []
        self.held_acks = []
        self.released = []
        self.acc_slots = 0
        self.stale_count = 0
        self.parity_count = 0
        self.parity_where = 0
        self.inject_armed = False
        self.generation = (self.generation + 1) % GEN_MOD
        self._apply_settings(self.fclk_settings)

    def fclk_reset(self):
        self.fclk_settings = SETTINGS_DEFAULT
        self._apply_settings(self.fclk_settings)

    # apply settings and registers

    def _apply_settings(self, value):
        bi_limit = value & 0xFF
        if bi_limit == 0 or bi_limit > self.bi_depth:
            bi_limit = self.bi_depth
        acc_slot_limit = (value >> 8) & 0xFF
        if acc_slot_limit == 0 or acc_slot_limit > ACC_SLOT_MAX:
            acc_slot_limit = ACC_SLOT_MAX
        self.bi_limit = bi_limit
        self.acc_slot_limit = acc_slot_limit
        self.parity_check = bool(value >> 16 & 1)
        if value >> 17 & 1:
            self.inject_armed = True

    def ahb_write(self, offset, value):
        if offset not in (REG_ID, REG_SETTINGS, REG_STATUS0, REG_STATUS1):
            return "ERROR"
        if offset == REG_SETTINGS:
            self.fclk_settings = value & SETTINGS_MASK
            self._apply_settings(self.fclk_settings)
            self._run()
        return "OKAY"

    def ahb_read(self, offset):
        if offset == REG_ID:
            return ID_VALUE
        if offset == REG_SETTINGS:
            return self.fclk_settings
        if offset == REG_STATUS0:
            return (self.parity_count << 16) | self.stale_count
        if offset == REG_STATUS1:
            return ((len(self.entries) << 19) | (self.generation << 12) | (1 << 11)
                    | self.parity_where)
        return "ERROR"

    # access the filter

    def _set(self, bank, set_index):
        key = (bank, set_index)
        if key not in self.filter:
            self.filter[key] = [Way() for _ in range(WAYS)]
        return self.filter[key]

    def _usable(self, way):
        return way.parity_ok or not self.parity_check

    def _lookup(self, addr):
        bank, set_index, tag = split_line(addr)
        ways = self._set(bank, set_index)
        if self.parity_check and any(not way.parity_ok for way in ways):
            self.parity_count = min(self.parity_count + 1, COUNT_MAX)
            self.parity_where = (bank << 8) | set_index
        for number, way in enumerate(ways):
            if self._usable(way) and way.state != HS_I and way.tag == tag:
                return number, way.state
        return None, HS_I

    def _update(self, addr, number, tag, state):
        bank, set_index, _ = split_line(addr)
        ways = self._set(bank, set_index)
        old = ways[number]
        if old.tag == tag and old.state == state and self._usable(old):
            return
        if self.parity_check:
            for way in ways:
                if not way.parity_ok:
                    way.tag, way.state, way.parity_ok = 0, HS_I, True
        ways[number] = Way(tag, state, not self.inject_armed)
        self.inject_armed = False

    def filter_state(self, addr):
        bank, set_index, tag = split_line(addr)
        for way in self._set(bank, set_index):
            if self._usable(way) and way.state != HS_I and way.tag == tag:
                return STATE_NAMES[way.state]
        return "I"

    def _choose_way(self, addr):
        bank, set_index, _ = split_line(addr)
        ways = self._set(bank, set_index)
        for number, way in enumerate(ways):
            if way.state == HS_I or not self._usable(way):
                return number, None
        start = self.victim_pointer[bank]
        for step in range(WAYS):
            number = (start + step) % WAYS
            if ways[number].state in (HS_S, HS_E):
                return number, join_line(bank, set_index, ways[number].tag)
        return None, None

    # track back-invalidates

    def _entry_for(self, addr):
        for entry in self.entries.values():
            if entry.addr == addr:
                return entry
        return None

    def _entry_free(self):
        return len(self.entries) < self.bi_limit

    def _allocate(self, addr, kind):
        index = min(set(range(self.bi_depth)) - set(self.entries))
        entry = BiEntry(index, self.generation, addr, kind)
        self.entries[index] = entry
        return entry

    def _host_tracker_busy(self, addr):
        if addr in self.memwr_waiting:
            return True
        for entry in self.entries.values():
            if any(request.addr == addr for request in entry.host_waiters):
                return True
        return any(request.addr == addr for request in self.host_lane)

    def host_entries_used(self):
        return self.blocked_count + len(self.host_lane) + len(self.memwr_waiting)

    def _emit(self, *event):
        self.events.append(event)

    # take host M2S Req

    def host_req(self, opcode, snptype, tag, addr):
        if self.blocked_count + len(self.host_lane) >= self.host_depth - 2:
            return False
        if self.host_entries_used() >= self.host_depth:
            return False
        self.host_lane.append(HostRequest(opcode, snptype, tag, addr))
        self._run()
        return True

    def _host_step(self, request):
        entry = self._entry_for(request.addr)
        if entry is not None:
            entry.host_waiters.append(request)
            self.blocked_count += 1
            return True

        _, set_index, tag = split_line(request.addr)
        number, state = self._peek(request.addr)
        opcode, snptype = request.opcode, request.snptype
        new_state = None
        if opcode == REQ_MEMRD and snptype == SNP_DATA:
            new_state = HS_E if state == HS_E else HS_S
            message = NDR_CMP_S
        elif opcode in (REQ_MEMRD, REQ_MEMINV) and snptype == SNP_INV:
            new_state = HS_E
            message = NDR_CMP_E
        elif opcode == REQ_MEMINV:
            new_state = HS_I if number is not None else None
            message = NDR_CMP
        else:
            message = NDR_CMP

        # choose a way, or wait
        victim = None
        if new_state in (HS_S, HS_E) and number is None:
            number, victim = self._choose_way(request.addr)
            if number is None:
                return False
            if victim is not None and not self._entry_free():
                return False

        # commit the lookup
        self._lookup(request.addr)
        if victim is not None:
            entry = self._allocate(victim, "evict")
            self._emit("bisnp", BISNP_INV, entry.bitag, victim)
            self.victim_pointer[request.addr & 0x7] = (number + 1) % WAYS
        if new_state is not None and number is not None:
            self._update(request.addr, number, tag, new_state)
        self._emit("ndr", message, request.tag)
        if opcode == REQ_MEMRD:
            self._emit("mc_hrd", request.addr, request.tag)
        return True

    def _peek(self, addr):
        bank, set_index, tag = split_line(addr)
        for number, way in enumerate(self._set(bank, set_index)):
            if self._usable(way) and way.state != HS_I and way.tag == tag:
                return number, way.state
        return None, HS_I

    # take host M2S RwD

    def memwr(self, tag, addr, metavalue, data):
        if self.host_entries_used() >= self.host_depth:
            return False
        number, state = self._lookup(addr)
        if number is not None and state in (HS_S, HS_E):
            self._update(addr, number, split_line(addr)[2], META_STATES.get(metavalue, HS_E))
        entry = self._entry_for(addr)
        if entry is not None and entry.kind == "acc_read":
            entry.writeback = (tag, data)
            self.memwr_waiting[addr] = tag
        else:
            if entry is not None:
                entry.writeback = (tag, data)
            self._emit("mc_hwr", addr, data)
            self._emit("ndr", NDR_CMP, tag)
        self._run()
        return True

    def biconflict(self, tag, addr):
        if self._entry_for(addr) is None:
            self.stale_count = min(self.stale_count + 1, COUNT_MAX)
        self.held_acks.append((tag, addr))
        self._run()
        return True

    # A request of the line that waits in the host lane while an entry of the line is
    # live will be blocked by that entry, so only a request without one holds the ack.
    def _release_acks(self):
        still_held = []
        for tag, addr in self.held_acks:
            waiting = any(request.addr == addr for request in self.host_lane)
            if waiting and self._entry_for(addr) is None:
                still_held.append((tag, addr))
            else:
                self._emit("ndr", NDR_BICONFLICTACK, tag)
        self.held_acks = still_held

    # take host BIRsp

    def birsp(self, opcode, bitag):
        generation, index = bitag >> 5, bitag & 0x1F
        entry = self.entries.get(index)
        if entry is None or entry.generation != generation or entry.birsp is not None:
            self.stale_count = min(self.stale_count + 1, COUNT_MAX)
            return True
        if entry.kind != "acc_read":
            opcode = BIRSP_I
        entry.birsp = opcode
        self._end(entry)
        self._run()
        return True

    def _end(self, entry):
        addr = entry.addr
        if entry.kind == "acc_read":
            if entry.writeback is not None:
                memwr_tag, data = entry.writeback
                self._emit("acc_rsp", ACC_RSP_DATA, entry.acc_tag, data)
                self._emit("mc_hwr", addr, data)
                self._emit("ndr", NDR_CMP, memwr_tag)
                del self.memwr_waiting[addr]
            else:
                self._emit("mc_ard", addr, entry.acc_tag)
        if entry.kind == "acc_write":
            self._emit("mc_awr", addr, entry.write_data)
            self._emit("acc_rsp", ACC_RSP_CMP, entry.acc_tag, None)
            self.acc_slots -= 1

        # release the way and the waiters
        if entry.kind != "evict":
            bank, set_index, tag = split_line(addr)
            ways = self._set(bank, set_index)
            final = HS_S if entry.birsp == BIRSP_S else HS_I
            for number, way in enumerate(ways):
                if way.tag == tag and way.state == HS_BI and self._usable(way):
                    self._lookup(addr)
                    self._update(addr, number, tag, final)
                    break

        del self.entries[entry.index]
        self.blocked_count -= len(entry.host_waiters)
        self.released = entry.host_waiters

    # take accelerator requests

    def acc_read(self, tag, addr):
        self.acc_lane.append(AccRequest(False, tag, addr))
        self._run()
        return True

    def acc_write(self, tag, addr, data):
        self.acc_lane.append(AccRequest(True, tag, addr, data))
        self._run()
        return True

    def _acc_step(self, request):
        addr = request.addr
        if self._host_tracker_busy(addr) or self._entry_for(addr) is not None:
            return False
        number, state = self._peek(addr)
        needs_entry = state in (HS_S, HS_E) if request.write else state == HS_E
        if needs_entry:
            if not self._entry_free():
                return False
            if request.write and self.acc_slots >= self.acc_slot_limit:
                return False

        self._lookup(addr)
        if not needs_entry:
            if request.write:
                self._emit("mc_awr", addr, request.data)
                self._emit("acc_rsp", ACC_RSP_CMP, request.tag, None)
            else:
                self._emit("mc_ard", addr, request.tag)
            return True

        entry = self._allocate(addr, "acc_write" if request.write else "acc_read")
        entry.acc_tag = request.tag
        if request.write:
            entry.write_data = request.data
            self.acc_slots += 1
        self._update(addr, number, split_line(addr)[2], HS_BI)
        self._emit("bisnp", BISNP_INV if request.write else BISNP_DATA, entry.bitag, addr)
        return True

    # schedule the lanes

    def _drain(self, lane, step):
        moved = False
        while lane and step(lane[0]):
            lane.pop(0)
            moved = True
        return moved

    def _run(self):
        progress = True
        while progress:
            progress = False

            # replay blocked requests ahead of stalled ones
            if self.released:
                self.host_lane[0:0] = self.released
                self.released = []
                progress = True

            progress |= self._drain(self.host_lane, self._host_step)
            progress |= self._drain(self.acc_lane, self._acc_step)

            if self.held_acks:
                before = len(self.held_acks)
                self._release_acks()
                progress = progress or len(self.held_acks) != before

    # collect outputs

    def take(self, channel=None):
        events = [event for event in self.events if channel is None or event[0] == channel]
        self.events = [event for event in self.events
                       if channel is not None and event[0] != channel]
        return events

    def line_order(self, addr):
        memory = ("mc_hrd", "mc_hwr", "mc_ard", "mc_awr")
        return [event[0] for event in self.events if event[0] in memory and event[1] == addr]


# check directed cases

def line(bank, set_index, tag):
    return join_line(bank, set_index, tag)


def fill_set(engine, bank, set_index, states, first_tag=1):
    addrs = []
    for offset, state in enumerate(states):
        addr = line(bank, set_index, first_tag + offset)
        snptype = SNP_INV if state == "E" else SNP_DATA
        engine.host_req(REQ_MEMRD, snptype, 0x100 + offset, addr)
        addrs.append(addr)
    engine.take()
    return addrs


def case_read_miss(check):
    engine = Engine()
    addr = line(3, 17, 5)
    engine.host_req(REQ_MEMRD, SNP_DATA, 0x21, addr)
    check(engine.take("ndr") == [("ndr", NDR_CMP_S, 0x21)], "NDR Cmp-S")
    check(engine.take("mc_hrd") == [("mc_hrd", addr, 0x21)], "mc_hrd issued")
    check(engine.filter_state(addr) == "S", "filter S")


def case_opcode_table(check):
    engine = Engine()
    rows = [
        (REQ_MEMRD, SNP_INV, NDR_CMP_E, True, "E"),
        (REQ_MEMRD, SNP_NOOP, NDR_CMP, True, "I"),
        (REQ_MEMRD, SNP_CUR, NDR_CMP, True, "I"),
        (REQ_MEMINV, SNP_INV, NDR_CMP_E, False, "E"),
        (0x8, SNP_DATA, NDR_CMP, False, "I"),
    ]
    for number, (opcode, snptype, message, reads, state) in enumerate(rows):
        addr = line(1, number, 9)
        engine.host_req(opcode, snptype, number, addr)
        check(engine.take("ndr") == [("ndr", message, number)], f"row {number} NDR")
        check(bool(engine.take("mc_hrd")) == reads, f"row {number} memory read")
        check(engine.filter_state(addr) == state, f"row {number} filter state")

    addr = line(1, 0, 9)
    engine.host_req(REQ_MEMRD, SNP_DATA, 7, addr)
    check(engine.take("ndr") == [("ndr", NDR_CMP_S, 7)], "SnpData on E gives Cmp-S")
    check(engine.filter_state(addr) == "E", "SnpData on E keeps E")
    engine.host_req(REQ_MEMINV, SNP_NOOP, 8, addr)
    check(engine.filter_state(addr) == "I", "MemInv drops the line")


def case_metavalue(check):
    engine = Engine()
    rows = [(META_I, "I"), (META_S, "S"), (META_ANY, "E"), (0b01, "E")]
    for number, (meta, state) in enumerate(rows):
        addr = line(3, 40 + number, 5)
        engine.host_req(REQ_MEMRD, SNP_INV, number, addr)
        engine.memwr(0x20 + number, addr, meta, (number, number))
        check(engine.filter_state(addr) == state, f"metavalue {meta:02b} leaves {state}")
    engine.take()
    engine.acc_write(0x30, line(3, 41, 5), (1, 1))
    snoop = engine.take()
    check(snoop and snoop[0][:2] == ("bisnp", BISNP_INV), "write of a line left in S sends BISnpInv")
    engine.acc_read(0x31, line(3, 42, 5))
    snoop = engine.take()
    check(snoop and snoop[0][:2] == ("bisnp", BISNP_DATA), "read of a line left in E sends BISnpData")


def case_dr1_shared(check):
    engine = Engine()
    addr = line(2, 4, 3)
    engine.host_req(REQ_MEMRD, SNP_DATA, 1, addr)
    engine.take()
    engine.acc_read(0x11, addr)
    check(engine.take() == [("mc_ard", addr, 0x11)], "read of an S line goes to mc_ard")
    engine.acc_write(0x12, addr, (0xA0, 0xA1))
    events = engine.take()
    check(len(events) == 1 and events[0][0] == "bisnp" and events[0][1] == BISNP_INV,
          "write of an S line sends BISnpInv")
    check(engine.filter_state(addr) == "BI", "way owned by the entry")
    engine.birsp(BIRSP_I, events[0][2])
    check(engine.take() == [("mc_awr", addr, (0xA0, 0xA1)), ("acc_rsp", ACC_RSP_CMP, 0x12, None)],
          "write issued after BIRsp, then Cmp")
    check(engine.filter_state(addr) == "I", "line dropped")


def case_dr1_forwarding(check):
    engine = Engine()
    addr = line(5, 200, 77)
    engine.host_req(REQ_MEMRD, SNP_INV, 1, addr)
    engine.take()
    engine.acc_read(0x33, addr)
    snoop = engine.take()
    check(snoop and snoop[0][:2] == ("bisnp", BISNP_DATA), "BISnpData for an E line")
    engine.memwr(0x44, addr, META_S, (0xD0, 0xD1))
    check(engine.take() == [], "attached writeback waits for BIRsp")
    check(engine.host_entries_used() == 1, "MemWr holds its host-tracker entry")
    engine.birsp(BIRSP_S, snoop[0][2])
    check(engine.take() == [("acc_rsp", ACC_RSP_DATA, 0x33, (0xD0, 0xD1)),
                            ("mc_hwr", addr, (0xD0, 0xD1)),
                            ("ndr", NDR_CMP, 0x44)], "line forwarded to both")
    check(engine.filter_state(addr) == "S", "BIRspS leaves S")


def case_dr1_write_modified(check):
    engine = Engine()
    addr = line(6, 9, 1)
    engine.host_req(REQ_MEMRD, SNP_INV, 1, addr)
    engine.take()
    engine.acc_write(0x50, addr, (0x1, 0x2))
    snoop = engine.take()
    engine.memwr(0x60, addr, META_I, (0x7, 0x8))
    engine.birsp(BIRSP_I, snoop[0][2])
    check(engine.line_order(addr) == ["mc_hwr", "mc_awr"], "host writeback before accelerator write")
    check(engine.take("ndr") == [("ndr", NDR_CMP, 0x60)], "MemWr completed")
    check(engine.filter_state(addr) == "I", "line dropped")


def case_dr1_biconflict(check):
    engine = Engine()
    addr = line(0, 1, 2)
    engine.host_req(REQ_MEMRD, SNP_INV, 0x70, addr)
    engine.acc_read(0x71, addr)
    snoop = [event for event in engine.events if event[0] == "bisnp"]
    engine.biconflict(0x72, addr)
    check(engine.take("ndr") == [("ndr", NDR_CMP_E, 0x70), ("ndr", NDR_BICONFLICTACK, 0x72)],
          "Cmp of a passed request before BIConflictAck")
    engine.host_req(REQ_MEMRD, SNP_DATA, 0x73, addr)
    engine.biconflict(0x74, addr)
    engine.birsp(BIRSP_I, snoop[0][2])
    check(engine.take("ndr") == [("ndr", NDR_BICONFLICTACK, 0x74), ("ndr", NDR_CMP_S, 0x73)],
          "BIConflictAck before the Cmp of a blocked request")
    check(engine.stale_count == 0, "no stale message")


def case_r5_4_reserved_entries(check):
    engine = Engine()
    addr = line(4, 4, 4)
    engine.host_req(REQ_MEMRD, SNP_INV, 0, addr)
    engine.acc_read(0x10, addr)
    snoop = engine.take("bisnp")
    accepted = sum(engine.host_req(REQ_MEMRD, SNP_DATA, 1 + n, addr) for n in range(31))
    check(accepted == 30, "M2S Req stops at HOST_DEPTH - 2")
    check(engine.memwr(0x99, addr, META_I, (3, 4)), "MemWr still accepted")
    engine.take()
    engine.birsp(BIRSP_I, snoop[0][2])
    messages = engine.take("ndr")
    check(messages[0] == ("ndr", NDR_CMP, 0x99), "writeback completes first")
    check([event[2] for event in messages[1:]] == list(range(1, 31)), "replays in order")


def case_writeback_entries(check):
    engine = Engine(host_depth=24)
    addrs = [line(n % 8, 60 + n // 8, 3) for n in range(16)]
    for number, addr in enumerate(addrs):
        engine.host_req(REQ_MEMRD, SNP_INV, number, addr)
    engine.take()
    for number, addr in enumerate(addrs):
        engine.acc_read(0x40 + number, addr)
    check(len(engine.take("bisnp")) == 16, "one BISnpData a line")
    blocked = sum(engine.host_req(REQ_MEMRD, SNP_DATA, 0x80 + n, addrs[0]) for n in range(10))
    check(blocked == 10, "M2S Req blocked on the first line")
    held = sum(engine.memwr(0x60 + n, addr, META_I, (n, n)) for n, addr in enumerate(addrs))
    check(held == 14, "writebacks take every entry that M2S Req leave")
    check(not engine.host_req(REQ_MEMRD, SNP_DATA, 0x90, addrs[0]),
          "M2S Req waits while writebacks hold the other entries")


def case_dr2_slot_limit(check):
    engine = Engine()
    addrs = [line(n % 8, n // 8, 1) for n in range(31)]
    for addr in addrs:
        engine.host_req(REQ_MEMRD, SNP_DATA, 0, addr)
    engine.take()
    for number, addr in enumerate(addrs):
        engine.acc_write(number, addr, (number, number))
    snoops = engine.take("bisnp")
    check(len(snoops) == 30 and engine.acc_slots == 30, "30 accelerator slots at most")
    check(len(engine.acc_lane) == 1, "31st write waits in the lane")
    check(engine.memwr(0x55, line(7, 100, 3), META_I, (0, 0)), "writeback gets through")
    engine.birsp(BIRSP_I, snoops[0][2])
    check(len(engine.take("bisnp")) == 1, "freed slot lets the 31st go")


def case_dr4_victim_distance(check):
    engine = Engine()
    victims = fill_set(engine, 3, 50, ["E", "S", "S", "S"])
    engine.host_req(REQ_MEMRD, SNP_DATA, 0x80, line(3, 50, 99))
    snoop = engine.take("bisnp")
    check(snoop == [("bisnp", BISNP_INV, snoop[0][2], victims[0])], "way 0 evicted first")
    engine.acc_read(0x81, victims[0])
    engine.acc_write(0x82, victims[0], (5, 6))
    check(engine.take("mc_ard") == [] and len(engine.acc_lane) == 2,
          "accelerator requests wait on the victim")
    engine.memwr(0x83, victims[0], META_I, (1, 2))
    engine.birsp(BIRSP_I, snoop[0][2])
    check(engine.line_order(victims[0]) == ["mc_hwr", "mc_ard", "mc_awr"],
          "writeback, then the released read and write")
    check(engine.take("bisnp") == [], "no second back-invalidate")


def case_dr5_same_set(check):
    engine = Engine()
    fill_set(engine, 1, 7, ["S", "S", "S", "S"])
    first, second = line(1, 7, 40), line(1, 7, 41)
    engine.host_req(REQ_MEMRD, SNP_DATA, 1, first)
    engine.host_req(REQ_MEMRD, SNP_DATA, 2, second)
    snoops = engine.take("bisnp")
    check([event[3] for event in snoops] == [line(1, 7, 1), line(1, 7, 2)], "different victims")
    check(engine.filter_state(first) == "S" and engine.filter_state(second) == "S",
          "both new lines tracked")


def case_r5_2_evict_bi_way(check):
    engine = Engine()
    lines = fill_set(engine, 2, 2, ["E", "S", "S", "S"])
    engine.acc_read(0x20, lines[0])
    engine.take()
    engine.host_req(REQ_MEMRD, SNP_DATA, 1, line(2, 2, 50))
    snoops = engine.take("bisnp")
    check([event[3] for event in snoops] == [lines[1]], "BI way skipped as victim")
    for tag in (51, 52, 53):
        engine.host_req(REQ_MEMRD, SNP_DATA, tag, line(2, 2, tag))
    victims = [event[3] for event in engine.take("bisnp")]
    check(len(victims) == 3 and lines[0] not in victims, "BI way never a victim")

    lines = fill_set(engine, 2, 3, ["E", "E", "E", "E"])
    for number, addr in enumerate(lines):
        engine.acc_read(number, addr)
    engine.take()
    engine.host_req(REQ_MEMRD, SNP_DATA, 9, line(2, 3, 60))
    check(len(engine.host_lane) == 1 and engine.take() == [],
          "request waits when every way is BI")


def case_r5_3_read_behind_writeback(check):
    engine = Engine()
    addr = line(7, 7, 7)
    engine.host_req(REQ_MEMRD, SNP_INV, 1, addr)
    engine.acc_read(0x01, addr)
    snoop = engine.take("bisnp")
    engine.memwr(0x02, addr, META_S, (9, 9))
    engine.acc_read(0x03, addr)
    check(len(engine.acc_lane) == 1, "second read waits")
    engine.birsp(BIRSP_S, snoop[0][2])
    check(engine.line_order(addr) == ["mc_hrd", "mc_hwr", "mc_ard"], "read after the writeback")


def case_r5_1_read_behind_awr(check):
    engine = Engine()
    addr = line(0, 30, 3)
    engine.acc_write(0x05, addr, (1, 1))
    engine.host_req(REQ_MEMRD, SNP_DATA, 0x06, addr)
    check(engine.line_order(addr) == ["mc_awr", "mc_hrd"], "host read behind the earlier write")


def case_dr7_stale(check):
    engine = Engine()
    addr = line(4, 1, 1)
    engine.host_req(REQ_MEMRD, SNP_INV, 0, addr)
    engine.acc_read(1, addr)
    old = engine.take("bisnp")[0][2]
    engine.mclk_reset()
    check(engine.filter_state(addr) == "I", "sweep forgets the line")
    engine.host_req(REQ_MEMRD, SNP_INV, 0, addr)
    engine.acc_read(2, addr)
    new = engine.take("bisnp")[0][2]
    check(new & 0x1F == old & 0x1F and new != old, "same index, new generation")
    engine.birsp(BIRSP_I, old)
    check(engine.stale_count == 1 and len(engine.entries) == 1, "old BIRsp dropped")
    engine.biconflict(3, line(4, 1, 2))
    check(engine.take("ndr")[-1] == ("ndr", NDR_BICONFLICTACK, 3), "stale BIConflict acked")
    check(engine.ahb_read(REG_STATUS0) & 0xFFFF == 2, "both counted")
    engine.birsp(BIRSP_I, new)
    engine.birsp(BIRSP_I, new)
    check(engine.stale_count == 3, "second BIRsp for an ended entry is stale")


def case_r5_5_generation_wrap(check):
    engine = Engine(generation=126)
    check(engine.generation == 127, "generation steps at the end of reset")
    engine.mclk_reset()
    check(engine.generation == 0, "seven-bit count wraps")
    check(engine.ahb_read(REG_STATUS1) >> 12 & 0x7F == 0, "generation in STATUS1")


def case_dr12_settings_reset(check):
    engine = Engine()
    engine.ahb_write(REG_SETTINGS, 0x00001E02)
    engine.mclk_reset()
    check(engine.bi_limit == 2, "mclk reset keeps the programmed bi_limit")
    for bank in range(3):
        engine.host_req(REQ_MEMRD, SNP_INV, bank, line(bank, 0, 1))
        engine.acc_read(bank, line(bank, 0, 1))
    check(len(engine.entries) == 2 and len(engine.acc_lane) == 1, "third entry waits")
    engine.fclk_reset()
    check(engine.ahb_read(REG_SETTINGS) == SETTINGS_DEFAULT, "fclk reset restores the default")
    check(engine.bi_limit == 32, "default sent to mclk")
    engine.acc_read(9, line(3, 0, 1))
    check(len(engine.entries) == 3, "third entry taken under the default")


def case_parity(check):
    engine = Engine()
    engine.ahb_write(REG_SETTINGS, SETTINGS_DEFAULT | 1 << 17)
    addr = line(6, 66, 6)
    engine.host_req(REQ_MEMRD, SNP_DATA, 1, addr)
    check(engine.ahb_read(REG_SETTINGS) >> 17 & 1 == 1, "inject bit reads back")
    check(not engine.inject_armed, "one injection only")
    check(engine.filter_state(addr) == "I", "bad way is not matched")
    engine.take()
    engine.host_req(REQ_MEMRD, SNP_DATA, 2, addr)
    check(engine.ahb_read(REG_STATUS0) >> 16 == 1, "parity error counted")
    check(engine.ahb_read(REG_STATUS1) & 0x7FF == (6 << 8) | 66, "bank and set recorded")
    check(engine.filter_state(addr) == "S", "way taken again")
    engine.host_req(REQ_MEMRD, SNP_DATA, 3, addr)
    check(engine.ahb_read(REG_STATUS0) >> 16 == 1, "rewritten way is clean")


def case_bi_limit(check):
    engine = Engine()
    engine.ahb_write(REG_SETTINGS, 0x00011E01)
    fill_set(engine, 0, 0, ["S", "S", "S", "S"])
    engine.host_req(REQ_MEMRD, SNP_DATA, 1, line(0, 0, 20))
    engine.host_req(REQ_MEMRD, SNP_DATA, 2, line(0, 0, 21))
    engine.host_req(REQ_MEMRD, SNP_DATA, 3, line(1, 0, 21))
    snoops = engine.take("bisnp")
    check(len(snoops) == 1 and len(engine.host_lane) == 2, "host lane waits at bi_limit")
    engine.birsp(BIRSP_I, snoops[0][2])
    check(len(engine.take("bisnp")) == 1 and not engine.host_lane, "lane goes on")


def case_bi_limit_raise(check):
    engine = Engine()
    engine.ahb_write(REG_SETTINGS, 0x00011E01)
    fill_set(engine, 0, 0, ["S", "S", "S", "S"])
    held = line(1, 0, 30)
    engine.host_req(REQ_MEMRD, SNP_INV, 1, held)
    waiting = line(2, 0, 30)
    engine.host_req(REQ_MEMRD, SNP_INV, 2, waiting)
    engine.take()
    engine.acc_read(0x10, held)
    engine.acc_read(0x11, waiting)
    engine.host_req(REQ_MEMRD, SNP_DATA, 3, line(0, 0, 20))
    check(len(engine.take("bisnp")) == 1, "one entry at bi_limit 1")
    engine.ahb_write(REG_SETTINGS, 0x00011E03)
    check(len(engine.take("bisnp")) == 2, "both lanes take an entry when bi_limit rises")


def case_conflict_behind_wait(check):
    engine = Engine()
    engine.ahb_write(REG_SETTINGS, 0x00011E01)
    victim = fill_set(engine, 0, 0, ["S", "S", "S", "S"])[0]
    fill_set(engine, 0, 1, ["S", "S", "S", "S"])
    engine.host_req(REQ_MEMRD, SNP_DATA, 1, line(0, 0, 20))
    engine.host_req(REQ_MEMRD, SNP_DATA, 2, line(0, 1, 21))
    engine.host_req(REQ_MEMRD, SNP_INV, 3, victim)
    snoops = [event for event in engine.take() if event[0] == "bisnp"]
    check(len(snoops) == 1 and snoops[0][3] == victim, "victim snooped, second miss waits")
    engine.biconflict(4, victim)
    check(engine.take("ndr") == [("ndr", NDR_BICONFLICTACK, 4)],
          "BIConflictAck not held by an upgrade behind a waiting miss")
    engine.birsp(BIRSP_I, snoops[0][2])
    snoops = engine.take("bisnp")
    check(engine.take("ndr") == [("ndr", NDR_CMP_S, 2)], "waiting miss goes on after the BIRsp")
    engine.birsp(BIRSP_I, snoops[0][2])
    check(engine.take("ndr") == [("ndr", NDR_CMP_E, 3)], "upgrade misses and evicts in turn")


def case_release_order(check):
    engine = Engine()
    addr = line(5, 5, 5)
    engine.host_req(REQ_MEMRD, SNP_INV, 1, addr)
    engine.acc_read(0x10, addr)
    snoop = engine.take("bisnp")
    engine.host_req(REQ_MEMRD, SNP_INV, 2, addr)
    engine.acc_read(0x11, addr)
    engine.take()
    engine.birsp(BIRSP_I, snoop[0][2])
    check(engine.take("ndr") == [("ndr", NDR_CMP_E, 2)], "blocked host request replayed")
    snoops = engine.take("bisnp")
    check(len(snoops) == 1 and snoops[0][1] == BISNP_DATA, "released read snoops the new E line")
    check(engine.take("mc_ard") == [("mc_ard", addr, 0x10)], "only the first read went to memory")


def case_registers(check):
    engine = Engine()
    check(engine.ahb_read(REG_ID) == ID_VALUE, "ID")
    check(engine.ahb_read(0x010) == "ERROR", "unmapped read")
    check(engine.ahb_write(REG_STATUS0, 5) == "OKAY" and engine.ahb_read(REG_STATUS0) == 0,
          "write to a read-only register ignored")
    engine.ahb_write(REG_SETTINGS, 0xFFFFFFFF)
    check(engine.ahb_read(REG_SETTINGS) == SETTINGS_MASK, "reserved bits read 0")
    check(engine.bi_limit == 32 and engine.acc_slot_limit == 30, "limits applied on mclk")


CASES = [
    ("read_miss", case_read_miss),
    ("opcode_table", case_opcode_table),
    ("metavalue", case_metavalue),
    ("dr1_shared", case_dr1_shared),
    ("dr1_forwarding", case_dr1_forwarding),
    ("dr1_write_modified", case_dr1_write_modified),
    ("dr1_biconflict", case_dr1_biconflict),
    ("dr2_slot_limit", case_dr2_slot_limit),
    ("dr4_victim_distance", case_dr4_victim_distance),
    ("dr5_same_set", case_dr5_same_set),
    ("dr7_stale", case_dr7_stale),
    ("dr12_settings_reset", case_dr12_settings_reset),
    ("r5_1_read_behind_awr", case_r5_1_read_behind_awr),
    ("r5_2_evict_bi_way", case_r5_2_evict_bi_way),
    ("r5_3_read_behind_writeback", case_r5_3_read_behind_writeback),
    ("r5_4_reserved_entries", case_r5_4_reserved_entries),
    ("writeback_entries", case_writeback_entries),
    ("r5_5_generation_wrap", case_r5_5_generation_wrap),
    ("parity", case_parity),
    ("bi_limit", case_bi_limit),
    ("bi_limit_raise", case_bi_limit_raise),
    ("conflict_behind_wait", case_conflict_behind_wait),
    ("release_order", case_release_order),
    ("registers", case_registers),
]


def selftest(wrong_case=None):
    names = [name for name, _ in CASES]
    if wrong_case is not None and wrong_case not in names:
        print(f"unknown case {wrong_case}, choose one of: {' '.join(names)}")
        return False

    passed = failed = 0
    for name, case in CASES:
        failures = []
        inverted = [name == wrong_case]

        # Turn the first expectation of the chosen case around, so that a broken
        # expectation is seen to fail.
        def check(condition, what):
            if inverted[0]:
                inverted[0] = False
                condition = not condition
                what = f"{what} (inverted on purpose)"
            if not condition:
                failures.append(what)

        try:
            case(check)
        except Exception as error:
            failures.append(f"exception {error!r}")
        if failures:
            failed += 1
            print(f"FAIL {name}: {'; '.join(failures)}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


# run case files

def number(text):
    return int(text, 0)


CASE_COMMANDS = """case file commands, one a line, numbers in C notation, # starts a comment:
  req OPCODE SNPTYPE TAG ADDR     OPCODE MemRd, MemInv or a number, SNPTYPE SnpNoOp ... SnpInv
  memwr TAG ADDR I|S|Any BEAT0 BEAT1
                                  writeback with its metavalue
  biconflict TAG ADDR
  birsp I|S ADDR                  answers the latest BISnp to ADDR
  birsp I|S bitag=BITAG           answers with an explicit BITag
  acc_read TAG ADDR
  acc_write TAG ADDR BEAT0 BEAT1
  settings VALUE                  AHB write to SETTINGS
  mrst | frst                     reset of one domain
  state ADDR                      prints the filter state of a line
"""


def run_case_file(path, bi_depth, host_depth):
    engine = Engine(bi_depth=bi_depth, host_depth=host_depth)
    snoops = {}
    for line_number, raw in enumerate(open(path), 1):
        words = raw.split("#")[0].split()
        if not words:
            continue
        try:
            result = run_command(engine, snoops, words[0], words[1:])
        except (IndexError, KeyError, ValueError) as error:
            print(f"{path}:{line_number}: cannot run '{raw.strip()}' ({error!r})")
            return False
        if result == "unknown":
            print(f"{path}:{line_number}: unknown command {words[0]}")
            return False
        print(f"{line_number:4d} {raw.strip()}" + ("" if result in (True, None) else f"  -> {result}"))
        for event in engine.take():
            if event[0] == "bisnp":
                snoops[event[3]] = event[2]
            print("       " + format_event(event))
    print(f"status stale={engine.stale_count} parity={engine.parity_count} "
          f"generation={engine.generation} bi_busy={len(engine.entries)}")
    return True


def run_command(engine, snoops, command, arguments):
    if command == "req":
        opcode = OPCODES[arguments[0]] if arguments[0] in OPCODES else number(arguments[0])
        return engine.host_req(opcode, SNPTYPES[arguments[1]], number(arguments[2]),
                               number(arguments[3]))
    if command == "memwr":
        meta = META_NAMES[arguments[2]]
        return engine.memwr(number(arguments[0]), number(arguments[1]), meta,
                            (number(arguments[3]), number(arguments[4])))
    if command == "biconflict":
        return engine.biconflict(number(arguments[0]), number(arguments[1]))
    if command == "birsp":
        if arguments[1].startswith("bitag="):
            bitag = number(arguments[1][len("bitag="):])
        else:
            bitag = snoops[number(arguments[1])]
        return engine.birsp(BIRSP_S if arguments[0] == "S" else BIRSP_I, bitag)
    if command == "acc_read":
        return engine.acc_read(number(arguments[0]), number(arguments[1]))
    if command == "acc_write":
        return engine.acc_write(number(arguments[0]), number(arguments[1]),
                                (number(arguments[2]), number(arguments[3])))
    if command == "settings":
        return engine.ahb_write(REG_SETTINGS, number(arguments[0]))
    if command == "mrst":
        return engine.mclk_reset()
    if command == "frst":
        return engine.fclk_reset()
    if command == "state":
        return engine.filter_state(number(arguments[0]))
    return "unknown"


def format_event(event):
    channel = event[0]
    if channel == "ndr":
        return f"ndr {NDR_NAMES[event[1]]} tag=0x{event[2]:x}"
    if channel == "bisnp":
        kind = "BISnpData" if event[1] == BISNP_DATA else "BISnpInv"
        return f"bisnp {kind} bitag=0x{event[2]:03x} addr=0x{event[3]:x}"
    if channel == "acc_rsp":
        kind = "Data" if event[1] == ACC_RSP_DATA else "Cmp"
        if event[3] is None:
            return f"acc_rsp {kind} tag=0x{event[2]:x}"
        return f"acc_rsp {kind} tag=0x{event[2]:x} data=0x{event[3][0]:x},0x{event[3][1]:x}"
    if isinstance(event[2], tuple):
        return f"{channel} addr=0x{event[1]:x} data=0x{event[2][0]:x},0x{event[2][1]:x}"
    return f"{channel} addr=0x{event[1]:x} tag=0x{event[2]:x}"


def main():
    parser = argparse.ArgumentParser(
        description="Laager-BIE reference model",
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog=CASE_COMMANDS)
    parser.add_argument("--selftest", action="store_true", help="run the directed cases")
    parser.add_argument("--wrong-expectation", metavar="CASE",
                        help="give CASE a wrong expectation, to see the self-test fail")
    parser.add_argument("--case", metavar="FILE", help="run a case file and print the events")
    parser.add_argument("--bi-depth", type=int, default=32)
    parser.add_argument("--host-depth", type=int, default=32)
    options = parser.parse_args()

    if options.selftest:
        return 0 if selftest(options.wrong_expectation) else 1
    if options.case:
        return 0 if run_case_file(options.case, options.bi_depth, options.host_depth) else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
