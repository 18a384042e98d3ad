"""Cells of both formats for the link benches, from the interface note.

model/link.py builds, serializes and parses the format 0 cell of 48 bin
words, and its groups, alignment and CRC are used as they are. Format 1 is
written here from the interface note (Cells): the header word, the 12 noise
words of the cell, its 48 bin words, the CRC over those 61 words in the order
sent, and three idle words that fill the 13th group. The stream from the
tracking unit, and the body that the functions below take, is in quads of a
noise word and four bin words.
"""
import numpy as np

from model import air, link

QUAD_WORDS = 5
CELL_QUADS = link.CELL_BINS // 4                      # 12
IDLE_WORDS = 3


class CellFormat:
    """Cell layout of format 0 (bins only) or format 1 (noise words first)."""

    def __init__(self, number):
        if number not in (0, 1):
            raise ValueError("cell format 0 or 1")
        self.number = number
        self.noise = number == 1
        self.body_words = CELL_QUADS * QUAD_WORDS if self.noise else link.CELL_BINS      # 60 or 48
        self.crc_word = 1 + self.body_words                                             # 61 or 49
        self.cell_words = self.crc_word + 1 + (IDLE_WORDS if self.noise else 0)         # 65 or 50
        self.cell_groups = self.cell_words // link.GROUP_WORDS                          # 13 or 10
        self.symbol_words = link.CELLS_PER_SYMBOL * self.body_words                     # 1,680 or 1,344

    def header_word(self, header, cell_index, last):
        return (link.header_word(header, cell_index, last) & ~3) | self.number

    def sent_order(self, body):
        """Words after the header in the order sent: noise words, then bins."""
        body = [int(w) for w in body]
        if not self.noise:
            return body
        return body[::QUAD_WORDS] + [w for n, w in enumerate(body) if n % QUAD_WORDS]

    def cell_from_words(self, header, cell_index, last, body):
        """The cell as sent, from its words as the tracking unit sends them."""
        if len(body) != self.body_words:
            raise ValueError(f"a format {self.number} cell carries {self.body_words} words")
        head = self.header_word(header, cell_index, last)
        sent = [head] + self.sent_order(body)
        return sent + [link.crc32_words(sent)] + [link.IDLE_WORD] * (IDLE_WORDS if self.noise else 0)

    def build_cells(self, header, body):
        return [self.cell_from_words(header, index, index == link.CELLS_PER_SYMBOL - 1,
                                     body[index * self.body_words:(index + 1) * self.body_words])
                for index in range(link.CELLS_PER_SYMBOL)]

    def arbitrate(self, bodies_per_sector):
        """Round-robin per cell over the sectors, each a list of (header, body)."""
        queues = [[cell for header, body in symbols for cell in self.build_cells(header, body)]
                  for symbols in bodies_per_sector]
        out = []
        while any(queues):
            for sector in range(len(queues)):
                if queues[sector]:
                    out.append((sector, queues[sector].pop(0)))
        return out

    def group_stream(self, cells, idle_before=None, reset_burst=True):
        """link.group_stream for cells of this format."""
        groups = []
        since_burst = 0
        if reset_burst:
            groups += [("align", link.ALIGN_WORDS)] * link.ALIGN_BURST_RESET
            since_burst = link.ALIGN_BURST_RESET
        for index, (_, cell) in enumerate(cells):
            for _ in range(idle_before[index] if idle_before else 0):
                if since_burst >= link.ALIGN_PERIOD:
                    groups += [("align", link.ALIGN_WORDS)] * link.ALIGN_BURST_PERIODIC
                    since_burst = link.ALIGN_BURST_PERIODIC
                groups.append(("idle", link.IDLE_GROUP))
                since_burst += 1
            if since_burst >= link.ALIGN_PERIOD:
                groups += [("align", link.ALIGN_WORDS)] * link.ALIGN_BURST_PERIODIC
                since_burst = link.ALIGN_BURST_PERIODIC
            for g in range(self.cell_groups):
                groups.append(("cell", cell[g * link.GROUP_WORDS:(g + 1) * link.GROUP_WORDS]))
            since_burst += self.cell_groups
        return groups

    def parse(self, lanes):
        """link.parse for cells of this format. Each cell has sent (the words
        between header and CRC as sent), bins (48), noise (12, format 1) and
        idle, whether its idle words are all idle. A cell whose CRC matches is
        taken whatever its idle words hold, as a decoder does, and idle_errors
        counts those that differ."""
        lanes = np.asarray(lanes, dtype=np.uint8)
        nbits = lanes.shape[1]
        result = {"cells": [], "crc_errors": 0, "idle_errors": 0, "unknown_groups": 0, "locks": []}
        candidates = link.find_alignments(lanes)
        if not candidates:
            return result
        offsets = candidates[0]
        result["locks"].append(offsets[0])
        pending = [c for c in candidates[1:] if not link._same_phase(c, offsets)]
        g = 0

        def group_count():
            return (nbits - max(offsets)) // link.LANE_GROUP_BITS

        while g < group_count():
            start = offsets[0] + g * link.LANE_GROUP_BITS
            pending = [c for c in pending if c[0] > start - link.LANE_GROUP_BITS or not link._same_phase(c, offsets)]
            switch = next((c for c in pending if c[0] <= start and not link._same_phase(c, offsets)), None)
            if switch is not None:
                offsets = switch
                result["locks"].append(offsets[0])
                pending = [c for c in pending if c[0] > offsets[0] and not link._same_phase(c, offsets)]
                g = 0
                continue
            words = link._group_words(lanes, offsets, g)
            if words == link.ALIGN_WORDS or words == link.IDLE_GROUP:
                g += 1
                continue
            head = link.split_header_word(words[0])
            if head["start"] == link.START_CODE and head["format"] == self.number \
                    and g + self.cell_groups <= group_count():
                cell = []
                for k in range(self.cell_groups):
                    cell += link._group_words(lanes, offsets, g + k)
                tail = cell[self.crc_word]
                if (tail >> 32) == 0 and link.crc32_words(cell[:self.crc_word]) == tail:
                    idle = cell[self.crc_word + 1:] == [link.IDLE_WORD] * (self.cell_words - self.crc_word - 1)
                    result["idle_errors"] += int(not idle)
                    sent = cell[1:self.crc_word]
                    result["cells"].append({
                        "sector": link.header_fields(head["header"])["sector"],
                        "header": head["header"],
                        "cell_index": head["cell_index"],
                        "last": head["last"],
                        "sent": sent,
                        "bins": sent[CELL_QUADS:] if self.noise else sent,
                        "noise": sent[:CELL_QUADS] if self.noise else [],
                        "idle": idle,
                        "bit": start,
                    })
                    g += self.cell_groups
                    continue
                result["crc_errors"] += 1
            else:
                result["unknown_groups"] += 1
            g += 1
        return result


FORMAT_0 = CellFormat(0)
FORMAT_1 = CellFormat(1)


def pack_noise(codes):
    """Noise word of four bins from codes (4, 2), bin 0 layer 0 in bits 47:42."""
    word = 0
    for code in np.asarray(codes, dtype=np.int64).ravel():
        word = (word << 6) | (int(code) & 63)
    return word


def symbol_body(data, noise):
    """The 1,680 words of a symbol after its header: per quad the noise word, then four bin words."""
    words = link.symbol_words(data)
    body = []
    for q in range(air.NDATA // 4):
        body.append(pack_noise(noise[4 * q:4 * q + 4]))
        body.extend(words[4 * q:4 * q + 4])
    return body
