-- Line order protocol between the units

const
  NSET: 3;
  NSEG: 3;
  CODECS: 2;
  NIDX: 2;
  NSLOT: 6;
  NTAG: 3;
  WBEATS: 1;
  NLREC: 1;

  -- 0 in the design, otherwise one seeded fault for the checks' own test
  FAULT: 0;

type
  set_t: scalarset(NSET);
  seg_t: 0..NSEG-1;
  segs_t: 0..NSEG;
  codec_t: 0..CODECS-1;
  ctx_t: 0..1;
  idx_t: 0..NIDX-1;
  slot_t: 0..NSLOT-1;
  tag_t: 0..NTAG-1;

  -- segment content as a tag, so the sink sees a lost, stale or moved segment
  data_t: record
    tag: tag_t;
    seg: seg_t;
  end;

  role_t: enum { FREE, PASS, SPILL, REFILL };

  line_set_t: record
    role: role_t;
    full: array [seg_t] of boolean;
    word: array [seg_t] of data_t;
    sof: boolean;
    written: segs_t;
    pending: segs_t;
    filled: boolean;
  end;

  ingress_state_t: enum { I_DROP, I_IDLE, I_WRITE };
  group_state_t: enum { RUN, QUIESCE };
  slot_state_t: enum { S_EMPTY, S_WRITTEN, S_ACKED };

  line_record_t: record
    last: boolean;
    line: idx_t;
    slot: slot_t;
    sof: boolean;
  end;

var
  -- reset group and ghosts
  grp: group_state_t;
  calm: boolean;
  in_engine: 0..7;

  -- upstream stage, which always has a beat
  src: record
    tag: tag_t;
    seg: seg_t;
  end;

  -- ingress
  ing: record
    st: ingress_state_t;
    set: set_t;
    spill: boolean;
    seg: seg_t;
  end;

  -- line sets
  sets: array [set_t] of line_set_t;

  -- sequencer
  seq: record
    spill_valid: boolean;
    spill_set: set_t;
    backlog: 0..7;
    order: array [0..NSET-1] of set_t;
    order_n: 0..NSET;
    next_line: idx_t;
    in_use: 0..NIDX;
    next_slot: slot_t;
    slots_used: 0..NSLOT;
    enc_line: idx_t;
    enc_seg: seg_t;
    enc_turn: codec_t;
    ref_busy: boolean;
    ref_set: set_t;
    ref_seg: seg_t;
    ref_turn: codec_t;
  end;

  -- spill staging
  spill_region: array [codec_t] of record
    full: boolean;
    seg: seg_t;
    line: idx_t;
    d: data_t;
  end;
  line_rec: array [0..NLREC-1] of line_record_t;
  line_rec_n: 0..NLREC;

  -- AXI writer, with the NoC's side of AW, W and B
  wr: record
    open: array [idx_t] of boolean;
    ended: array [idx_t] of boolean;
    slot: array [idx_t] of slot_t;
    sof: array [idx_t] of boolean;
    acked: array [idx_t] of segs_t;
    next_idx: idx_t;
    burst_open: boolean;
    burst_slot: slot_t;
    beats_left: 0..WBEATS;
    d: data_t;
    owed: boolean;
    owed_line: idx_t;
    owed_slot: slot_t;
    b_ready: boolean;
  end;

  -- index
  index: array [idx_t] of record
    valid: boolean;
    slot: slot_t;
    sof: boolean;
  end;

  -- AXI reader, with the NoC's side of AR and R
  rd: record
    tail: idx_t;
    busy: boolean;
    slot: slot_t;
    seg: seg_t;
    turn: codec_t;
    context: array [codec_t] of ctx_t;
    owed: boolean;
    owed_slot: slot_t;
    owed_decoder: codec_t;
    owed_context: ctx_t;
    owed_last: boolean;
  end;
  desc: record
    full: boolean;
    sof: boolean;
  end;
  refill_region: array [codec_t] of array [ctx_t] of record
    full: boolean;
    d: data_t;
  end;

  -- decoders
  dec_job: array [codec_t] of record
    full: boolean;
    seg: seg_t;
    set: set_t;
  end;
  dec_context: array [codec_t] of ctx_t;

  -- egress and the downstream stage
  eg: record
    busy: boolean;
    set: set_t;
    seg: seg_t;
  end;
  snk: record
    open: boolean;
    tag: tag_t;
    seg: seg_t;
    expect_valid: boolean;
    expect: tag_t;
    resync: boolean;
  end;

  -- DRAM slots, with a ghost state from write to refill read
  dram: array [slot_t] of record
    st: slot_state_t;
    d: data_t;
  end;

-- Helpers

function waiting_sets(): 0..NSET;
var n: 0..NSET;
begin
  n := 0;
  for k: set_t do
    if sets[k].role = PASS | sets[k].role = REFILL then
      n := n + 1;
    end;
  end;
  return n;
end;

function set_empty(k: set_t): boolean;
begin
  for s: seg_t do
    if sets[k].full[s] then
      return false;
    end;
  end;
  return true;
end;

procedure free_set(k: set_t);
begin
  sets[k].role := FREE;
  for s: seg_t do
    sets[k].full[s] := false;
    undefine sets[k].word[s];
  end;
  undefine sets[k].sof;
  undefine sets[k].written;
  undefine sets[k].pending;
  undefine sets[k].filled;
end;

procedure push_line_record(last: boolean; line: idx_t; slot: slot_t; sof: boolean);
begin
  line_rec[line_rec_n].last := last;
  line_rec[line_rec_n].line := line;
  line_rec[line_rec_n].slot := slot;
  line_rec[line_rec_n].sof := sof;
  line_rec_n := line_rec_n + 1;
end;

procedure pop_line_record();
begin
  for i: 0..NLREC-1 do
    if i + 1 < line_rec_n then
      line_rec[i] := line_rec[i + 1];
    end;
  end;
  undefine line_rec[line_rec_n - 1];
  line_rec_n := line_rec_n - 1;
end;

procedure next_beat();
begin
  if src.seg = NSEG - 1 then
    src.seg := 0;
    src.tag := (src.tag + 1) % NTAG;
  else
    src.seg := src.seg + 1;
  end;
end;

procedure start_line(k: set_t; spill: boolean);
begin
  ing.st := I_WRITE;
  ing.set := k;
  ing.spill := spill;
  ing.seg := 0;
  in_engine := in_engine + 1;
end;

procedure reset_isp();
begin
  -- ingress drops beats until a frame start
  ing.st := I_DROP;
  if FAULT = 1 then
    ing.st := I_IDLE;
  end;
  undefine ing.set;
  undefine ing.spill;
  undefine ing.seg;

  -- sets
  for k: set_t do
    free_set(k);
  end;

  -- sequencer
  seq.spill_valid := false;
  undefine seq.spill_set;
  seq.backlog := 0;
  undefine seq.order;
  seq.order_n := 0;
  seq.next_line := 0;
  seq.in_use := 0;
  seq.next_slot := 0;
  seq.slots_used := 0;
  seq.enc_line := 0;
  seq.enc_seg := 0;
  seq.enc_turn := 0;
  seq.ref_turn := 0;
  seq.ref_busy := false;
  undefine seq.ref_set;
  undefine seq.ref_seg;

  -- codecs and the isp side of the staging
  for e: codec_t do
    spill_region[e].full := false;
    undefine spill_region[e].seg;
    undefine spill_region[e].line;
    undefine spill_region[e].d;
    dec_job[e].full := false;
    undefine dec_job[e].seg;
    undefine dec_job[e].set;
    dec_context[e] := 0;
    for x: ctx_t do
      refill_region[e][x].full := false;
      undefine refill_region[e][x].d;
    end;
  end;
  undefine line_rec;
  line_rec_n := 0;
  desc.full := false;
  undefine desc.sof;

  -- egress
  eg.busy := false;
  undefine eg.set;
  undefine eg.seg;

  in_engine := 0;
end;

procedure reset_mem();
begin
  -- writer
  for p: idx_t do
    wr.open[p] := false;
    undefine wr.ended[p];
    undefine wr.slot[p];
    undefine wr.sof[p];
    undefine wr.acked[p];
  end;
  wr.next_idx := 0;
  wr.burst_open := false;
  undefine wr.burst_slot;
  wr.beats_left := 0;
  undefine wr.d;
  wr.owed := false;
  undefine wr.owed_line;
  undefine wr.owed_slot;

  -- index
  for p: idx_t do
    index[p].valid := false;
    undefine index[p].slot;
    undefine index[p].sof;
  end;

  -- reader
  rd.tail := 0;
  rd.busy := false;
  undefine rd.slot;
  undefine rd.seg;
  rd.turn := 0;
  for d: codec_t do
    rd.context[d] := 0;
  end;
  rd.owed := false;
  undefine rd.owed_slot;
  undefine rd.owed_decoder;
  undefine rd.owed_context;
  undefine rd.owed_last;
end;

procedure clear_dram();
begin
  for s: slot_t do
    dram[s].st := S_EMPTY;
    undefine dram[s].d;
  end;
end;

procedure reset_noc();
begin
  wr.b_ready := false;
  clear_dram();
end;

procedure reset_neighbours();
begin
  src.seg := 0;
  src.tag := 0;
  snk.open := false;
  undefine snk.tag;
  undefine snk.seg;
  snk.expect_valid := false;
  undefine snk.expect;
end;

startstate "power on"
begin
  grp := RUN;
  calm := false;
  reset_neighbours();
  snk.resync := true;
  reset_isp();
  reset_mem();
  reset_noc();
end;

-- Ingress and the keep-or-spill decision at a line start

rule "ingress drops a beat until a frame start"
  grp = RUN & ing.st = I_DROP
==>
begin
  if src.seg = 0 & src.tag = 0 then
    ing.st := I_IDLE;
  else
    cover "ingress dropped a beat after a reset" true;
    next_beat();
  end;
end;

rule "ingress takes a beat from mid-line as a line start"
  grp = RUN & ing.st = I_IDLE & src.seg != 0
==>
begin
  error "a beat from the middle of a line was taken as a line start";
end;

ruleset k: set_t do
  rule "sequencer keeps a line"
    grp = RUN & ing.st = I_IDLE & src.seg = 0
    & (seq.backlog = 0 | FAULT = 4) & waiting_sets() < 2
    & (sets[k].role = FREE | seq.spill_valid & seq.spill_set = k & seq.backlog = 0)
  ==>
  begin
    -- release the spill set
    if seq.spill_valid & seq.backlog = 0 then
      if !set_empty(seq.spill_set) | sets[seq.spill_set].pending != 0 then
        error "spill set released while it still holds a segment";
      end;
      cover "the spill set was released at a line start" true;
      free_set(seq.spill_set);
      seq.spill_valid := false;
      undefine seq.spill_set;
    end;

    sets[k].role := PASS;
    sets[k].sof := (src.tag = 0);
    sets[k].written := 0;
    seq.order[seq.order_n] := k;
    seq.order_n := seq.order_n + 1;
    start_line(k, false);
  end;

  rule "sequencer spills a line"
    grp = RUN & ing.st = I_IDLE & src.seg = 0
    & (seq.backlog > 0 & FAULT != 4 | waiting_sets() >= 2)
    & seq.in_use < NIDX & NSLOT - seq.slots_used >= NSEG & line_rec_n < NLREC
    & (seq.spill_valid & seq.spill_set = k | !seq.spill_valid & sets[k].role = FREE)
  ==>
  begin
    if !seq.spill_valid then
      sets[k].role := SPILL;
      sets[k].pending := 0;
      seq.spill_valid := true;
      seq.spill_set := k;
    end;
    push_line_record(false, seq.next_line, seq.next_slot, src.tag = 0);
    seq.backlog := seq.backlog + 1;
    seq.in_use := seq.in_use + 1;
    start_line(k, true);
  end;
end;

rule "ingress writes a segment"
  grp = RUN & ing.st = I_WRITE & !sets[ing.set].full[ing.seg]
  & (ing.seg != NSEG - 1 | !ing.spill | line_rec_n < NLREC)
==>
var k: set_t;
begin
  k := ing.set;
  if ing.spill & sets[k].role != SPILL | !ing.spill & sets[k].role != PASS then
    error "ingress wrote a set that it does not own";
  end;
  sets[k].full[ing.seg] := true;
  sets[k].word[ing.seg].tag := src.tag;
  sets[k].word[ing.seg].seg := src.seg;
  if ing.spill then
    sets[k].pending := sets[k].pending + 1;
  else
    sets[k].written := sets[k].written + 1;
  end;
  next_beat();

  -- close the line and allocate its slots
  if ing.seg = NSEG - 1 then
    if ing.spill then
      push_line_record(true, seq.next_line, seq.next_slot, false);
      seq.next_slot := (seq.next_slot + NSEG) % NSLOT;
      seq.slots_used := seq.slots_used + NSEG;
      seq.next_line := (seq.next_line + 1) % NIDX;
    end;
    ing.st := I_IDLE;
    undefine ing.set;
    undefine ing.spill;
    undefine ing.seg;
  else
    ing.seg := ing.seg + 1;
  end;
end;

-- Encoders, each taking its segments in line order

rule "encoder codes a segment into its staging region"
  grp = RUN & seq.spill_valid & sets[seq.spill_set].pending > 0
  & !spill_region[seq.enc_turn].full
==>
var e: codec_t;
var k: set_t;
var s: seg_t;
begin
  e := seq.enc_turn;
  seq.enc_turn := (seq.enc_turn + 1) % CODECS;
  k := seq.spill_set;
  s := seq.enc_seg;
  spill_region[e].full := true;
  spill_region[e].seg := s;
  spill_region[e].line := seq.enc_line;
  spill_region[e].d := sets[k].word[s];
  sets[k].pending := sets[k].pending - 1;

  -- release the slot
  sets[k].full[s] := false;
  undefine sets[k].word[s];

  if seq.enc_seg = NSEG - 1 then
    seq.enc_seg := 0;
    seq.enc_line := (seq.enc_line + 1) % NIDX;
  else
    seq.enc_seg := seq.enc_seg + 1;
  end;
end;

-- AXI writer

rule "writer takes a line record"
  grp = RUN & line_rec_n > 0
==>
var p: idx_t;
begin
  p := line_rec[0].line;
  if !line_rec[0].last then
    if wr.open[p] then
      error "line record for an index entry still open";
    end;
    wr.open[p] := true;
    wr.ended[p] := false;
    wr.slot[p] := line_rec[0].slot;
    wr.sof[p] := line_rec[0].sof;
    wr.acked[p] := 0;
  else
    if !wr.open[p] | wr.ended[p] then
      error "line end record with no open line";
    end;
    wr.ended[p] := true;
  end;
  pop_line_record();
end;

ruleset e: codec_t do
  rule "writer sends AW for a segment"
    grp = RUN & spill_region[e].full & wr.open[spill_region[e].line]
    & !wr.burst_open & !wr.owed
  ==>
  var p: idx_t;
  begin
    p := spill_region[e].line;
    wr.burst_open := true;
    wr.burst_slot := (wr.slot[p] + spill_region[e].seg) % NSLOT;
    wr.beats_left := WBEATS;
    wr.d := spill_region[e].d;
    wr.owed := true;
    wr.owed_line := p;
    wr.owed_slot := wr.burst_slot;
    spill_region[e].full := false;
    undefine spill_region[e].seg;
    undefine spill_region[e].line;
    undefine spill_region[e].d;
  end;
end;

rule "writer sends a W beat"
  wr.burst_open & (grp = RUN | FAULT != 3 | wr.beats_left < WBEATS)
==>
var s: slot_t;
begin
  cover "the quiesce sent the W data of an accepted AW" grp = QUIESCE;
  wr.beats_left := wr.beats_left - 1;
  if wr.beats_left = 0 then
    s := wr.burst_slot;
    if dram[s].st != S_EMPTY then
      error "DRAM slot written again before its refill read";
    end;
    dram[s].st := S_WRITTEN;
    dram[s].d := wr.d;
    wr.b_ready := true;
    wr.burst_open := false;
    undefine wr.burst_slot;
    undefine wr.d;
  end;
end;

rule "writer takes a B"
  wr.b_ready
==>
var p: idx_t;
begin
  if !wr.owed then
    error "B response with no burst owed";
  end;
  cover "the quiesce collected a B" grp = QUIESCE;
  p := wr.owed_line;
  dram[wr.owed_slot].st := S_ACKED;
  wr.owed := false;
  undefine wr.owed_line;
  undefine wr.owed_slot;
  wr.b_ready := false;
  if grp = RUN & wr.open[p] then
    wr.acked[p] := wr.acked[p] + 1;
  end;
end;

rule "writer writes the index entry"
  grp = RUN & wr.open[wr.next_idx] & wr.ended[wr.next_idx]
  & (wr.acked[wr.next_idx] = NSEG | FAULT = 2 & wr.acked[wr.next_idx] = NSEG - 1)
==>
var p: idx_t;
begin
  p := wr.next_idx;
  if index[p].valid then
    error "index entry written again before it was read";
  end;
  index[p].valid := true;
  index[p].slot := wr.slot[p];
  index[p].sof := wr.sof[p];
  wr.open[p] := false;
  undefine wr.ended[p];
  undefine wr.slot[p];
  undefine wr.sof[p];
  undefine wr.acked[p];
  wr.next_idx := (wr.next_idx + 1) % NIDX;
end;

-- AXI reader

rule "reader takes an index entry"
  grp = RUN & !rd.busy & index[rd.tail].valid & !desc.full
==>
begin
  desc.full := true;
  desc.sof := index[rd.tail].sof;
  rd.busy := true;
  rd.slot := index[rd.tail].slot;
  rd.seg := 0;
  index[rd.tail].valid := false;
  undefine index[rd.tail].slot;
  undefine index[rd.tail].sof;
  rd.tail := (rd.tail + 1) % NIDX;
end;

-- A slot must be acknowledged before its AR, and it is read as late as the
-- R beat, so that both hazards between the AXI channels show.
rule "reader sends AR for a segment"
  grp = RUN & rd.busy & !rd.owed
  & (!refill_region[rd.turn][rd.context[rd.turn]].full | FAULT = 8)
==>
var d: codec_t;
var s: slot_t;
begin
  d := rd.turn;
  rd.turn := (rd.turn + 1) % CODECS;
  s := (rd.slot + rd.seg) % NSLOT;
  if dram[s].st != S_ACKED then
    error "DRAM slot read before its write was acknowledged";
  end;
  rd.owed := true;
  rd.owed_slot := s;
  rd.owed_decoder := d;
  rd.owed_context := rd.context[d];
  rd.owed_last := (rd.seg = NSEG - 1);
  rd.context[d] := 1 - rd.context[d];
  if FAULT = 5 & rd.seg = NSEG - 1 then
    seq.in_use := seq.in_use - 1;
    seq.slots_used := seq.slots_used - NSEG;
  end;
  if rd.seg = NSEG - 1 then
    rd.busy := false;
    undefine rd.slot;
    undefine rd.seg;
  else
    rd.seg := rd.seg + 1;
  end;
end;

rule "reader takes an R beat"
  rd.owed
==>
var d: codec_t;
var x: ctx_t;
var s: slot_t;
begin
  cover "the quiesce collected an R" grp = QUIESCE;
  s := rd.owed_slot;
  d := rd.owed_decoder;
  x := rd.owed_context;
  if grp = RUN then
    if refill_region[d][x].full then
      error "refill region overrun";
    end;
    refill_region[d][x].full := true;
    refill_region[d][x].d := dram[s].d;

    -- free the line's index entry and slots
    if rd.owed_last & FAULT != 5 then
      seq.in_use := seq.in_use - 1;
      seq.slots_used := seq.slots_used - NSEG;
    end;
  end;
  dram[s].st := S_EMPTY;
  undefine dram[s].d;
  rd.owed := false;
  undefine rd.owed_slot;
  undefine rd.owed_decoder;
  undefine rd.owed_context;
  undefine rd.owed_last;
end;

-- Refill in line order

ruleset k: set_t do
  rule "sequencer starts a refill"
    grp = RUN & desc.full & !seq.ref_busy & sets[k].role = FREE
    & (FAULT != 7 | !seq.spill_valid)
  ==>
  begin
    cover "a refill waited in its staging region" refill_region[0][0].full | refill_region[0][1].full;
    sets[k].role := REFILL;
    sets[k].sof := desc.sof;
    sets[k].written := 0;
    sets[k].filled := false;
    seq.order[seq.order_n] := k;
    seq.order_n := seq.order_n + 1;
    seq.ref_busy := true;
    seq.ref_set := k;
    seq.ref_seg := 0;
    desc.full := false;
    undefine desc.sof;
  end;

  rule "sequencer counts a finished refill"
    grp = RUN & sets[k].role = REFILL & sets[k].written = NSEG & !sets[k].filled
  ==>
  begin
    cover "a line was refilled with two lines in DRAM" seq.in_use = NIDX;
    sets[k].filled := true;
    seq.backlog := seq.backlog - 1;
  end;
end;

rule "sequencer sends a decoder job"
  grp = RUN & seq.ref_busy & !dec_job[seq.ref_turn].full
==>
var d: codec_t;
begin
  d := seq.ref_turn;
  seq.ref_turn := (seq.ref_turn + 1) % CODECS;
  dec_job[d].full := true;
  dec_job[d].seg := seq.ref_seg;
  dec_job[d].set := seq.ref_set;
  if seq.ref_seg = NSEG - 1 then
    seq.ref_busy := false;
    undefine seq.ref_set;
    undefine seq.ref_seg;
  else
    seq.ref_seg := seq.ref_seg + 1;
  end;
end;

ruleset d: codec_t do
  rule "decoder writes its segment into the set"
    grp = RUN & dec_job[d].full & refill_region[d][dec_context[d]].full
  ==>
  var k: set_t;
  var s: seg_t;
  begin
    k := dec_job[d].set;
    s := dec_job[d].seg;
    if sets[k].role != REFILL then
      error "decoder wrote a set that it does not own";
    end;
    if sets[k].full[s] then
      error "set segment written twice before it was read";
    end;
    sets[k].full[s] := true;
    sets[k].word[s] := refill_region[d][dec_context[d]].d;
    sets[k].written := sets[k].written + 1;
    refill_region[d][dec_context[d]].full := false;
    undefine refill_region[d][dec_context[d]].d;
    if FAULT != 6 then
      dec_context[d] := 1 - dec_context[d];
    end;
    dec_job[d].full := false;
    undefine dec_job[d].seg;
    undefine dec_job[d].set;
  end;
end;

-- Egress and the downstream stage

rule "egress takes the oldest line's set"
  grp = RUN & !eg.busy & seq.order_n > 0
==>
begin
  eg.busy := true;
  eg.set := seq.order[0];
  eg.seg := 0;
  for i: 0..NSET-1 do
    if i + 1 < seq.order_n then
      seq.order[i] := seq.order[i + 1];
    end;
  end;
  undefine seq.order[seq.order_n - 1];
  seq.order_n := seq.order_n - 1;
end;

rule "egress sends a segment to the sink"
  grp = RUN & eg.busy & sets[eg.set].full[eg.seg]
  & (eg.seg != NSEG - 1 | sets[eg.set].role != REFILL | sets[eg.set].filled)
==>
var k: set_t;
var t: tag_t;
var pos: seg_t;
var sof: boolean;
begin
  k := eg.set;
  pos := eg.seg;
  if sets[k].role != PASS & sets[k].role != REFILL then
    error "egress read a set that it does not own";
  end;
  t := sets[k].word[pos].tag;
  sof := (pos = 0 & sets[k].sof);
  if sets[k].word[pos].seg != pos then
    error "segment content does not match its place in the line";
  end;
  sets[k].full[pos] := false;
  undefine sets[k].word[pos];

  -- return the set at the line end
  if pos = NSEG - 1 then
    free_set(k);
    eg.busy := false;
    undefine eg.set;
    undefine eg.seg;
  else
    eg.seg := pos + 1;
  end;

  -- downstream checks
  if pos = 0 then
    cover "the sink abandoned an open line at a frame start" snk.open;
    if snk.open & !(snk.resync & sof) then
      error "a line started before the previous one ended";
    end;
    if snk.resync & !sof then
      error "the first line after a reset has no start of frame";
    end;
    if !snk.resync & snk.expect_valid & t != snk.expect then
      error "lines left out of arrival order";
    end;
    snk.resync := false;
    snk.expect_valid := true;
    snk.expect := (t + 1) % NTAG;
    snk.open := true;
    snk.tag := t;
    snk.seg := 0;
  else
    if !snk.open | t != snk.tag | pos != snk.seg + 1 then
      error "line content changed on its way";
    end;
    snk.seg := pos;
  end;
  if pos = NSEG - 1 then
    snk.open := false;
    undefine snk.tag;
    undefine snk.seg;
    in_engine := in_engine - 1;
  end;
end;

-- Resets

-- A reset can come at any step until a ghost switch stops them, and the
-- liveness properties hold only from there on, so that no reset satisfies
-- them. A pulse on both ports together returns the model to its power-on
-- state, which needs no rule of its own.
rule "resets stop"
  !calm
==>
begin
  calm := true;
end;

rule "rst_mem_n pulse alone"
  !calm
==>
begin
  reset_isp();
  reset_mem();
  reset_noc();
  snk.resync := true;
  grp := RUN;
end;

rule "rst_isp_n pulse alone"
  grp = RUN & !calm
==>
begin
  reset_isp();
  reset_neighbours();
  snk.resync := true;
  grp := QUIESCE;
end;

rule "AXI quiesce ends and the mem side resets"
  grp = QUIESCE & !rd.owed
  & (!wr.owed | FAULT = 3 & wr.burst_open & wr.beats_left = WBEATS)
==>
begin
  if wr.burst_open | wr.b_ready | rd.owed then
    error "the AXI port still owes a transfer when the mem side resets";
  end;
  reset_mem();
  clear_dram();
  grp := RUN;
end;

-- Properties

invariant "at most one set has the spill role"
  forall k: set_t do
    sets[k].role = SPILL -> seq.spill_valid & seq.spill_set = k
  end;

invariant "the spill set is never handed to egress"
  seq.spill_valid -> !(eg.busy & eg.set = seq.spill_set);

invariant "a spilled line is counted until its refill completes"
  seq.backlog >= seq.in_use;

-- Once the resets stop, the line that the sink expects next always leaves. A
-- line leaves only while the group runs, so every quiesce ends as well.
liveness "once resets stop, the line with tag 0 leaves"
  !calm | snk.expect_valid & snk.expect != 0;

liveness "once resets stop, the line with tag 1 leaves"
  !calm | snk.expect_valid & snk.expect != 1;

liveness "once resets stop, the line with tag 2 leaves"
  !calm | snk.expect_valid & snk.expect != 2;
