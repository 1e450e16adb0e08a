-- Sequencer and set pipeline, one rule a clk_isp cycle

const
  NSET: 3;
  NSEG: 2;
  NBEAT: 4;
  NTAG: 8;
  NIDX: 2;
  NQ: 2;
  NDEC: 2;
  NORDER: 3;

  -- 0 in the design, otherwise one seeded fault for the checks' own test
  FAULT: 0;

type
  set_t: 0..NSET-1;
  seg_t: 0..NSEG-1;
  segs_t: 0..NSEG;
  beat_t: 0..NBEAT-1;
  tag_t: 0..NTAG-1;
  dec_t: 0..NDEC-1;
  decs_t: 0..NDEC;

  role_t: enum { FREE, PASS, SPILL, REFILL };
  mode_t: enum { BYPASS, FROM_SET };

  -- ghost owner of an unread refilled segment: the set's line or its next line
  holder_t: enum { EMPTY, OWN, NEXT };

  beat_reg_t: record
    valid: boolean;
    tag: tag_t;
    beat: beat_t;
    last: boolean;
    set: set_t;
    spill: boolean;
  end;

  -- A slot's content is its line's tag and whether it ends the line.
  line_set_t: record
    role: role_t;
    full: array [seg_t] of boolean;
    drained: array [seg_t] of boolean;
    tag: array [seg_t] of tag_t;
    last: array [seg_t] of boolean;
    len: segs_t;
    done: boolean;
    next_len: segs_t;
    next_done: boolean;
    holds: array [seg_t] of holder_t;
  end;

  read_t: record
    seg: seg_t;
    tag: tag_t;
    last: boolean;
    age: 0..2;
  end;

  job_t: record
    set: set_t;
    seg: seg_t;
    tag: tag_t;
    last: boolean;
    next: boolean;
  end;

  dram_line_t: record
    tag: tag_t;
    len: segs_t;
  end;

  state_t: record
    -- upstream beat on offer
    src_tag: tag_t;
    src_beat: beat_t;

    -- ingress line and registers
    ing_active: boolean;
    ing_set: set_t;
    ing_spill: boolean;
    ing_count: 0..NBEAT;
    in_reg: beat_reg_t;
    hold: beat_reg_t;
    bypass: beat_reg_t;

    sets: array [set_t] of line_set_t;

    -- sequencer
    backlog: 0..7;
    in_use: 0..NIDX;
    spill_valid: boolean;
    spill_set: set_t;
    pending: segs_t;
    order: array [0..NORDER-1] of set_t;
    order_n: 0..NORDER;

    -- encoders, one read of the spill set in flight
    enc_seg: seg_t;
    enc_busy: boolean;
    enc_read_seg: seg_t;
    enc_age: 0..1;

    -- lines behind the staging, oldest first, with free timing
    dram: array [0..NQ-1] of dram_line_t;
    dram_n: 0..NQ;
    dram_ready: boolean;

    -- refill jobs, issued in line and segment order, and the jobs that the
    -- decoders hold, oldest first
    iss_busy: boolean;
    iss_set: set_t;
    iss_next: boolean;
    iss_seg: seg_t;
    iss_len: segs_t;
    iss_tag: tag_t;
    dec: array [dec_t] of job_t;
    dec_n: decs_t;

    -- egress
    eg_busy: boolean;
    eg_set: set_t;
    eg_beat: beat_t;
    eg_mode: mode_t;
    eg_next_read: segs_t;
    eg_read_last: boolean;
    eg_released: boolean;
    reads: array [0..1] of read_t;
    reads_n: 0..2;
    out_reg: beat_reg_t;

    -- downstream checks and ghosts, with every tag counted from the line the
    -- sink expects next
    expect_beat: beat_t;
    in_engine: 0..7;
    short_in: boolean;
    spilled: 0..7;
  end;

var
  st: state_t;

-- Helpers

function waiting_sets(): 0..NSET;
var n: 0..NSET;
begin
  n := 0;
  for k: set_t do
    if st.sets[k].role = PASS | st.sets[k].role = REFILL then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_set_exists(also: boolean; also_set: set_t): boolean;
begin
  for k: set_t do
    if st.sets[k].role = FREE | also & k = also_set then
      return true;
    end;
  end;
  return false;
end;

function first_free_set(also: boolean; also_set: set_t): set_t;
begin
  for k: set_t do
    if st.sets[k].role = FREE | also & k = also_set then
      return k;
    end;
  end;
  error "no free set";
end;

-- refilled lines whose refill is not complete
function decoding(): 0..2*NSET;
var n: 0..2*NSET;
begin
  n := 0;
  for k: set_t do
    if st.sets[k].role = REFILL & !st.sets[k].done then
      n := n + 1;
    end;
    if st.sets[k].next_len > 0 & !st.sets[k].next_done then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A pass-through line's length is known only once its last word is written.
function past_end(k: set_t; w: seg_t): boolean;
begin
  if st.sets[k].role = REFILL then
    return w >= st.sets[k].len;
  end;
  for v: seg_t do
    if v < w & st.sets[k].full[v] & st.sets[k].last[v] then
      return true;
    end;
  end;
  return false;
end;

function own_complete(k: set_t): boolean;
begin
  for w: seg_t do
    if w < st.sets[k].len & !st.sets[k].full[w] & !st.sets[k].drained[w] then
      return false;
    end;
  end;
  return true;
end;

function next_complete(k: set_t): boolean;
begin
  for w: seg_t do
    if w < st.sets[k].next_len
       & !(st.sets[k].full[w] & (st.sets[k].drained[w] | past_end(k, w))) then
      return false;
    end;
  end;
  return true;
end;

function order_count(k: set_t): 0..NORDER+1;
var n: 0..NORDER+1;
begin
  n := 0;
  for i: 0..NORDER-1 do
    if i < st.order_n then
      if st.order[i] = k then
        n := n + 1;
      end;
    end;
  end;
  if st.eg_busy & !st.eg_released & st.eg_set = k then
    n := n + 1;
  end;
  return n;
end;

function lines_held(k: set_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if st.sets[k].role = PASS | st.sets[k].role = REFILL then
    n := 1;
  end;
  if st.sets[k].next_len > 0 then
    n := n + 1;
  end;
  return n;
end;

procedure clear_reg(var r: beat_reg_t);
begin
  r.valid := false;
  undefine r.tag;
  undefine r.beat;
  undefine r.last;
  undefine r.set;
  undefine r.spill;
end;

procedure free_set(var s: state_t; k: set_t);
begin
  s.sets[k].role := FREE;
  for w: seg_t do
    s.sets[k].full[w] := false;
    s.sets[k].drained[w] := false;
    undefine s.sets[k].tag[w];
    undefine s.sets[k].last[w];
    s.sets[k].holds[w] := EMPTY;
  end;
  undefine s.sets[k].len;
  undefine s.sets[k].done;
  s.sets[k].next_len := 0;
  undefine s.sets[k].next_done;
end;

procedure older(var t: tag_t);
begin
  if !isundefined(t) then
    t := (t + NTAG - 1) % NTAG;
  end;
end;

-- count every tag from the next line once the sink has taken a line
procedure rotate_tags(var s: state_t);
begin
  older(s.src_tag);
  older(s.in_reg.tag);
  older(s.hold.tag);
  older(s.bypass.tag);
  older(s.out_reg.tag);
  for k: set_t do
    for w: seg_t do
      older(s.sets[k].tag[w]);
    end;
  end;
  for i: 0..NQ-1 do
    older(s.dram[i].tag);
  end;
  older(s.iss_tag);
  for d: dec_t do
    older(s.dec[d].tag);
  end;
  for i: 0..1 do
    older(s.reads[i].tag);
  end;
end;

startstate "reset"
begin
  undefine st;
  st.src_tag := 0;
  st.src_beat := 0;
  st.ing_active := false;
  st.ing_count := 0;
  clear_reg(st.in_reg);
  clear_reg(st.hold);
  clear_reg(st.bypass);
  for k: set_t do
    free_set(st, k);
  end;
  st.backlog := 0;
  st.in_use := 0;
  st.spill_valid := false;
  st.pending := 0;
  st.order_n := 0;
  st.enc_seg := 0;
  st.enc_busy := false;
  st.dram_n := 0;
  st.dram_ready := false;
  st.iss_busy := false;
  st.dec_n := 0;
  st.eg_busy := false;
  st.reads_n := 0;
  clear_reg(st.out_reg);
  st.expect_beat := 0;
  st.in_engine := 0;
  st.short_in := false;
  st.spilled := 0;
end;

ruleset up_valid: boolean do
ruleset up_last: boolean do
ruleset down_ready: boolean do
ruleset enc_go: boolean do
ruleset dram_go: boolean do
ruleset dec_pick: decs_t do
-- Every decision reads the registered state, and its result is seen from the
-- next cycle on. A segment is one word here, so a read meets a write on its
-- macro only where both address one slot. Upstream may end a spilled line
-- after its first segment while no other short line is inside, which keeps the
-- state space small.
rule "clock edge"
  (!up_last | up_valid & !st.short_in & st.ing_active & st.ing_spill
              & st.src_beat % 2 = 1 & st.src_beat < NBEAT - 1)
  & dec_pick <= st.dec_n
  & (!enc_go | st.spill_valid & st.pending > 0 & !st.enc_busy)
  & (!dram_go | st.dram_n > 0 & !st.dram_ready)
==>
var nx: state_t;
var cur: beat_reg_t;
var accept: boolean;
var keep: boolean;
var spill: boolean;
var release_spill: boolean;
var k: set_t;
var advance: boolean;
var write_valid: boolean;
var write_set: set_t;
var write_seg: seg_t;
var write_spill: boolean;
var enc_read: boolean;
var eg_read: boolean;
var read_ok: boolean;
var out_free: boolean;
var load_out: boolean;
var from_bypass: boolean;
var w: seg_t;
var need_seg: seg_t;
var caught_up: boolean;
var in_pipe: boolean;
var spill_set: set_t;
var backlog_up: boolean;
var allocations: 0..2;
var start_refill: boolean;
var claim: boolean;
var refill_set: set_t;
var completions: 0..2*NSET;
var line_done: boolean;
var release: boolean;
var release_next: boolean;
var job: job_t;
var dec_write: boolean;
var slot_free: boolean;
var egress_on: boolean;
var sink_line: boolean;
var src_last: boolean;
begin
  nx := st;

  -- downstream takes the output register
  out_free := !st.out_reg.valid | down_ready;
  sink_line := false;
  if st.out_reg.valid & down_ready then
    if st.out_reg.tag != 0 | st.out_reg.beat != st.expect_beat then
      error "egress sent a beat out of order or changed";
    end;
    if st.out_reg.last then
      sink_line := true;
      if st.out_reg.beat < NBEAT - 1 then
        nx.short_in := false;
      end;
      nx.expect_beat := 0;
      nx.in_engine := nx.in_engine - 1;
    else
      nx.expect_beat := st.out_reg.beat + 1;
    end;
    clear_reg(nx.out_reg);
  end;

  -- set writes: ingress word from hold and the odd beat
  cur := st.in_reg;
  write_valid := false;
  advance := true;
  if cur.valid & cur.beat % 2 = 1 then
    w := cur.beat / 2;
    if cur.spill & st.sets[cur.set].full[w] & FAULT != 2 then
      -- the slot still waits for its encoder
      advance := false;
      cover "a spill write waited for its encoder" true;
    else
      write_valid := true;
      write_set := cur.set;
      write_seg := w;
      write_spill := cur.spill;
    end;
  end;

  -- decoder write of a whole segment
  dec_write := dec_pick != 0;
  if dec_write then
    job := st.dec[dec_pick - 1];
  end;

  -- encoder read of the spill set
  enc_read := enc_go & st.spill_valid & st.pending > 0 & !st.enc_busy;

  -- egress line and mode
  if !st.eg_busy & st.order_n > 0 then
    nx.eg_busy := true;
    nx.eg_set := st.order[0];
    nx.eg_beat := 0;
    nx.eg_mode := BYPASS;
    nx.eg_next_read := 0;
    nx.eg_read_last := false;
    nx.eg_released := false;
    for i: 0..NORDER-1 do
      if i + 1 < st.order_n then
        nx.order[i] := st.order[i + 1];
      end;
    end;
    undefine nx.order[st.order_n - 1];
    nx.order_n := st.order_n - 1;
  end;

  load_out := false;
  eg_read := false;
  from_bypass := false;
  line_done := false;
  if st.eg_busy then
    need_seg := st.eg_beat / 2;

    -- the needed beat has not passed the bypass register yet
    in_pipe := st.bypass.valid & st.bypass.set = st.eg_set & st.bypass.beat = st.eg_beat
      | st.in_reg.valid & st.in_reg.set = st.eg_set & st.in_reg.beat = st.eg_beat;
    caught_up := !st.eg_released & st.sets[st.eg_set].role = PASS & st.reads_n = 0
      & (in_pipe | st.ing_active & st.ing_set = st.eg_set & st.eg_beat >= st.ing_count);
    from_bypass := (st.eg_mode = BYPASS | caught_up) & !st.eg_released
      & st.sets[st.eg_set].role = PASS
      & st.bypass.valid & st.bypass.set = st.eg_set
      & (st.bypass.beat = st.eg_beat | FAULT = 3);
    if caught_up then
      cover "egress returned to the bypass" st.eg_mode = FROM_SET;
      nx.eg_mode := BYPASS;
      nx.eg_next_read := need_seg;
    elsif st.eg_mode = BYPASS then
      nx.eg_mode := FROM_SET;
      nx.eg_next_read := need_seg;
    end;

    -- beat to the output register
    if out_free then
      if from_bypass then
        cover "a beat left through the bypass" true;
        load_out := true;
        nx.out_reg.valid := true;
        nx.out_reg.tag := st.bypass.tag;
        nx.out_reg.beat := st.bypass.beat;
        nx.out_reg.last := st.bypass.last;
      elsif st.reads_n > 0 & st.reads[0].age = 0 & st.reads[0].seg = need_seg
            & st.eg_mode = FROM_SET then
        load_out := true;
        nx.out_reg.valid := true;
        nx.out_reg.tag := st.reads[0].tag;
        nx.out_reg.beat := st.eg_beat;
        nx.out_reg.last := st.reads[0].last & st.eg_beat % 2 = 1;
        if st.eg_beat % 2 = 1 then
          -- drop the word once its second beat has left
          if st.reads_n = 2 then
            nx.reads[0] := st.reads[1];
          else
            undefine nx.reads[0];
          end;
          undefine nx.reads[1];
          nx.reads_n := st.reads_n - 1;
        end;
      end;
    end;

    -- read the next word once it is written, never past the set's line
    if st.eg_mode = FROM_SET & !caught_up & !st.eg_released & !st.eg_read_last
       & st.eg_next_read < NSEG & st.reads_n < 2 then
      read_ok := st.sets[st.eg_set].full[st.eg_next_read];
      if st.sets[st.eg_set].role = REFILL then
        read_ok := read_ok & st.eg_next_read < st.sets[st.eg_set].len;
      end;

      -- a write to the same macro wins, and the read is tried again
      if dec_write & job.set = st.eg_set & job.seg % 2 = st.eg_next_read % 2
         | write_valid & write_set = st.eg_set & write_seg % 2 = st.eg_next_read % 2 then
        read_ok := false;
      end;
      eg_read := read_ok;
    end;
  end;

  -- age the reads in flight
  for i: 0..1 do
    if i < nx.reads_n then
      if nx.reads[i].age > 0 then
        nx.reads[i].age := nx.reads[i].age - 1;
      end;
    end;
  end;

  -- an accepted read of a refill set drains its slot
  if eg_read then
    k := st.eg_set;
    w := st.eg_next_read;
    nx.reads[nx.reads_n].seg := w;
    nx.reads[nx.reads_n].tag := st.sets[k].tag[w];
    nx.reads[nx.reads_n].last := st.sets[k].last[w];
    nx.reads[nx.reads_n].age := 2;
    nx.reads_n := nx.reads_n + 1;
    nx.eg_next_read := w + 1;
    if st.sets[k].last[w] then
      nx.eg_read_last := true;
    end;
    if st.sets[k].role = REFILL then
      if st.sets[k].holds[w] != OWN then
        error "egress read a slot that holds no segment of its line";
      end;
      nx.sets[k].full[w] := false;
      nx.sets[k].drained[w] := true;
      if FAULT = 5 & w + 1 < NSEG then
        nx.sets[k].drained[w + 1] := true;
      end;
      nx.sets[k].holds[w] := EMPTY;
      undefine nx.sets[k].tag[w];
      undefine nx.sets[k].last[w];
    end;
  end;

  -- the set is released once its line's last word has left the macro
  release := false;
  if st.eg_busy & !st.eg_released then
    if st.eg_read_last & forall i: 0..1 do i >= st.reads_n | st.reads[i].age = 0 end
       | from_bypass & load_out & st.bypass.last then
      release := true;
    end;
  end;

  -- egress line end
  if load_out then
    if nx.out_reg.last then
      line_done := true;
      if !st.eg_released & !release then
        error "egress finished a line before releasing its set";
      end;
      if nx.reads_n != 0 then
        error "egress finished a line with reads in flight";
      end;
      nx.eg_busy := false;
      undefine nx.eg_set;
      undefine nx.eg_beat;
      undefine nx.eg_mode;
      undefine nx.eg_next_read;
      undefine nx.eg_read_last;
      undefine nx.eg_released;
    else
      nx.eg_beat := st.eg_beat + 1;
    end;
  end;

  -- encoder read and slot release
  if st.enc_busy then
    if st.enc_age = 0 then
      nx.sets[st.spill_set].full[st.enc_read_seg] := false;
      undefine nx.sets[st.spill_set].tag[st.enc_read_seg];
      undefine nx.sets[st.spill_set].last[st.enc_read_seg];
      nx.enc_busy := false;
      undefine nx.enc_read_seg;
      undefine nx.enc_age;
    else
      nx.enc_age := st.enc_age - 1;
    end;
  end;
  if enc_read then
    if !st.sets[st.spill_set].full[st.enc_seg] then
      error "an encoder read a segment before it was written";
    end;
    nx.enc_busy := true;
    nx.enc_read_seg := st.enc_seg;
    nx.enc_age := 1;
    nx.pending := nx.pending - 1;

    if st.sets[st.spill_set].last[st.enc_seg] then
      nx.enc_seg := 0;
    else
      nx.enc_seg := st.enc_seg + 1;
    end;
  end;

  -- the oldest DRAM line becomes readable
  if dram_go & st.dram_n > 0 then
    nx.dram_ready := true;
  end;

  -- refill the oldest DRAM line into a free set, or claim the set egress reads
  claim := false;
  start_refill := false;
  if st.dram_ready & !st.iss_busy & decoding() < 2 then
    if free_set_exists(false, 0) then
      start_refill := true;
      refill_set := first_free_set(false, 0);
    elsif st.eg_busy & !st.eg_released
          & (st.sets[st.eg_set].role = REFILL | FAULT = 7 & st.sets[st.eg_set].role = PASS)
          & (st.sets[st.eg_set].next_len = 0 | FAULT = 8) then
      start_refill := true;
      claim := true;
      refill_set := st.eg_set;
    end;
  end;
  if start_refill then
    k := refill_set;
    if claim then
      cover "a set was claimed while egress was mid-line" st.eg_beat > 0 | st.eg_next_read > 0;
      nx.sets[k].next_len := st.dram[0].len;
      nx.sets[k].next_done := false;
    else
      nx.sets[k].role := REFILL;
      nx.sets[k].len := st.dram[0].len;
      nx.sets[k].done := false;
    end;
    nx.iss_busy := true;
    nx.iss_set := k;
    nx.iss_next := claim;
    nx.iss_seg := 0;
    nx.iss_len := st.dram[0].len;
    nx.iss_tag := st.dram[0].tag;
    if st.dram_n = 2 then
      nx.dram[0] := st.dram[1];
    else
      undefine nx.dram[0];
    end;
    undefine nx.dram[1];
    nx.dram_n := nx.dram_n - 1;
    nx.dram_ready := false;
    nx.in_use := nx.in_use - 1;
    nx.order[nx.order_n] := k;
    nx.order_n := nx.order_n + 1;
  end;

  -- the line goes to DRAM after its last segment
  if enc_read then
    if st.sets[st.spill_set].last[st.enc_seg] then
      nx.dram[nx.dram_n].tag := st.sets[st.spill_set].tag[st.enc_seg];
      nx.dram[nx.dram_n].len := st.enc_seg + 1;
      nx.dram_n := nx.dram_n + 1;
    end;
  end;

  -- refill completions, read from the masks
  completions := 0;
  for j: set_t do
    if st.sets[j].role = REFILL & !st.sets[j].done then
      if own_complete(j) then
        nx.sets[j].done := true;
        completions := completions + 1;
      end;
    end;
    if st.sets[j].next_len > 0 & !st.sets[j].next_done then
      if next_complete(j) then
        nx.sets[j].next_done := true;
        completions := completions + 1;
      end;
    end;
  end;

  -- issue the next job once a decoder is free and, for a next line, its slot
  if st.iss_busy & st.dec_n < NDEC then
    k := st.iss_set;
    w := st.iss_seg;
    slot_free := !st.iss_next | st.sets[k].drained[w] | past_end(k, w) | FAULT = 4;
    if slot_free then
      egress_on := st.eg_busy & st.eg_set = k & !st.eg_released;
      cover "a next line's job was issued into a drained slot" st.iss_next & st.sets[k].drained[w] & egress_on;
      nx.dec[st.dec_n].set := k;
      nx.dec[st.dec_n].seg := w;
      nx.dec[st.dec_n].tag := st.iss_tag;
      nx.dec[st.dec_n].last := (w + 1 = st.iss_len);
      nx.dec[st.dec_n].next := st.iss_next;
      nx.dec_n := st.dec_n + 1;
      if w + 1 = st.iss_len then
        nx.iss_busy := false;
        undefine nx.iss_set;
        undefine nx.iss_next;
        undefine nx.iss_seg;
        undefine nx.iss_len;
        undefine nx.iss_tag;
      else
        nx.iss_seg := w + 1;
      end;
    end;
  end;

  -- release: the next line becomes the set's line, or the set is freed
  release_next := false;
  if release then
    k := st.eg_set;
    if !line_done then
      nx.eg_released := true;
    end;
    if st.sets[k].role = REFILL & !st.sets[k].done then
      error "a set was released before its refill was counted complete";
    end;
    if nx.sets[k].next_len > 0 then
      release_next := true;
      cover "a set was released with a next line" true;
      cover "a claim and the release of its set fell in one cycle" claim;
      nx.sets[k].role := REFILL;
      nx.sets[k].len := nx.sets[k].next_len;
      nx.sets[k].done := nx.sets[k].next_done;
      nx.sets[k].next_len := 0;
      undefine nx.sets[k].next_done;
      for v: seg_t do
        nx.sets[k].drained[v] := false;
        if FAULT = 6 then
          nx.sets[k].full[v] := false;
        end;
        if nx.sets[k].holds[v] = NEXT then
          nx.sets[k].holds[v] := OWN;
        end;
      end;
      for d: dec_t do
        if d < nx.dec_n then
          if nx.dec[d].set = k then
            nx.dec[d].next := false;
          end;
        end;
      end;
      if nx.iss_busy & nx.iss_set = k then
        nx.iss_next := false;
      end;
    else
      for d: dec_t do
        if d < nx.dec_n then
          if nx.dec[d].set = k then
            error "a set was freed with a decoder job outstanding";
          end;
        end;
      end;
      free_set(nx, k);
    end;
  end;

  -- apply the decoder write
  if dec_write then
    k := job.set;
    w := job.seg;
    if nx.sets[k].role != REFILL then
      error "a decoder wrote a set that it does not own";
    end;
    if nx.sets[k].holds[w] != EMPTY then
      error "a decoder overwrote a segment that egress has not read";
    end;
    egress_on := st.eg_busy & st.eg_set = k & !st.eg_released;
    cover "a next line wrote past the end of a short line" job.next & w >= st.sets[k].len & egress_on;
    nx.sets[k].full[w] := true;
    nx.sets[k].tag[w] := job.tag;
    nx.sets[k].last[w] := job.last;
    if job.next & !(release_next & st.eg_set = k) then
      nx.sets[k].holds[w] := NEXT;
    else
      nx.sets[k].holds[w] := OWN;
    end;
    for d: dec_t do
      if d + 1 >= dec_pick & d + 1 < nx.dec_n then
        nx.dec[d] := nx.dec[d + 1];
      end;
    end;
    undefine nx.dec[nx.dec_n - 1];
    nx.dec_n := nx.dec_n - 1;
  end;

  -- apply the ingress write
  if write_valid then
    if write_spill & nx.sets[write_set].role != SPILL
       | !write_spill & nx.sets[write_set].role != PASS then
      error "ingress wrote a set that it does not own";
    end;
    if st.sets[write_set].full[write_seg] then
      error "a set word was written again before it was read";
    end;
    nx.sets[write_set].full[write_seg] := true;
    nx.sets[write_set].tag[write_seg] := cur.tag;
    nx.sets[write_set].last[write_seg] := cur.last;
    if write_spill then
      nx.pending := nx.pending + 1;
    end;
  end;

  -- ingress registers move on
  if cur.valid & cur.beat % 2 = 0 then
    nx.hold := cur;
  elsif write_valid then
    clear_reg(nx.hold);
  end;
  nx.bypass := cur;
  if !advance then
    nx.bypass := st.bypass;
  end;

  -- keep or spill at a line start
  accept := false;
  backlog_up := false;
  allocations := 0;
  if start_refill & !claim then
    allocations := 1;
  end;
  spill_set := 0;
  if st.spill_valid then
    spill_set := st.spill_set;
  end;
  if up_valid & advance then
    if st.src_beat != 0 then
      accept := true;
      k := st.ing_set;
      spill := st.ing_spill;
    else
      release_spill := st.spill_valid & st.backlog = 0;
      keep := st.backlog = 0 & waiting_sets() < 2;
      if keep & free_set_exists(release_spill, spill_set) then
        accept := true;
        spill := false;
        k := first_free_set(release_spill, spill_set);
        allocations := allocations + 1;
        if release_spill then
          cover "the spill set was released at a line start" true;
          if st.pending != 0 | st.enc_busy
             | exists v: seg_t do st.sets[st.spill_set].full[v] end then
            error "spill set released while it still holds a segment";
          end;
          if k != st.spill_set then
            free_set(nx, st.spill_set);
          end;
          nx.spill_valid := false;
          undefine nx.spill_set;
        end;
        free_set(nx, k);
        nx.sets[k].role := PASS;
        nx.order[nx.order_n] := k;
        nx.order_n := nx.order_n + 1;
      elsif !keep & st.in_use < NIDX
            & (st.spill_valid | free_set_exists(false, 0)) then
        accept := true;
        spill := true;
        if st.spill_valid then
          k := st.spill_set;
        else
          k := first_free_set(false, 0);
          allocations := allocations + 1;
          nx.sets[k].role := SPILL;
          nx.spill_valid := true;
          nx.spill_set := k;
        end;
        backlog_up := true;
        nx.spilled := nx.spilled + 1;
        nx.in_use := nx.in_use + 1;
      end;
      if accept then
        nx.in_engine := nx.in_engine + 1;
        nx.ing_active := true;
        nx.ing_set := k;
        nx.ing_spill := spill;
        nx.ing_count := 0;
      end;
    end;
  end;
  if allocations > 1 then
    error "two free sets allocated in one cycle";
  end;

  -- backlog counter, all changes in one cycle
  cover "a refill completed in the cycle of a spilled line start" backlog_up & completions > 0;
  nx.spilled := nx.spilled - completions;
  if backlog_up & (completions = 0 | FAULT != 1) then
    nx.backlog := st.backlog + 1 - completions;
  else
    nx.backlog := st.backlog - completions;
  end;

  if accept then
    src_last := st.src_beat = NBEAT - 1 | up_last;
    nx.in_reg.valid := true;
    nx.in_reg.tag := st.src_tag;
    nx.in_reg.beat := st.src_beat;
    nx.in_reg.last := src_last;
    nx.in_reg.set := k;
    nx.in_reg.spill := spill;
    nx.ing_count := nx.ing_count + 1;
    if src_last then
      if st.src_beat < NBEAT - 1 then
        nx.short_in := true;
      end;
      nx.src_beat := 0;
      nx.src_tag := (st.src_tag + 1) % NTAG;
      nx.ing_active := false;
      undefine nx.ing_set;
      undefine nx.ing_spill;
      nx.ing_count := 0;
    else
      nx.src_beat := st.src_beat + 1;
    end;
  elsif advance then
    clear_reg(nx.in_reg);
  end;

  if sink_line then
    rotate_tags(nx);
  end;

  st := nx;
end;
end; end; end; end; end; end;

-- Properties

invariant "the backlog counts every spilled line until its refill completes"
  st.backlog = st.spilled;

invariant "at most one set has the spill role"
  forall k: set_t do
    st.sets[k].role = SPILL -> st.spill_valid & st.spill_set = k
  end;

invariant "every line in the egress order is held by its set"
  forall k: set_t do
    order_count(k) = lines_held(k)
  end;

invariant "at most two lines wait behind the line egress reads"
  st.order_n <= 2;

invariant "a decoded segment keeps its segment-full bit until egress reads it"
  forall k: set_t do
    forall w: seg_t do
      st.sets[k].holds[w] != EMPTY -> st.sets[k].full[w]
    end
  end;

invariant "a slot counts as drained only once egress has read its segment"
  forall k: set_t do
    forall w: seg_t do
      st.sets[k].drained[w] -> st.sets[k].holds[w] != OWN
    end
  end;

-- Egress takes lines in order and a line has at most NBEAT beats, so a beat
-- that can always follow means that the head line always leaves.
liveness "egress always moves the head line on"
  st.out_reg.valid | st.in_engine = 0;
