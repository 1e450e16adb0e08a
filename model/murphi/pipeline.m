-- Sequencer and set pipeline, one rule a clk_isp cycle

const
  NSET: 3;
  NSEG: 2;
  NBEAT: 4;
  NTAG: 4;
  NIDX: 2;
  NQ: 2;

  -- 0 in the design, otherwise one seeded fault for the checks' own test
  FAULT: 0;

type
  set_t: 0..NSET-1;
  seg_t: 0..NSEG-1;
  segs_t: 0..NSEG;
  beat_t: 0..NBEAT-1;
  tag_t: 0..NTAG-1;
  dec_choice_t: 0..NSEG;

  role_t: enum { FREE, PASS, SPILL, REFILL };
  mode_t: enum { BYPASS, FROM_SET };

  beat_reg_t: record
    valid: boolean;
    tag: tag_t;
    beat: beat_t;
    set: set_t;
    spill: boolean;
  end;

  line_set_t: record
    role: role_t;
    full: array [seg_t] of boolean;
    tag: array [seg_t] of tag_t;
  end;

  read_t: record
    seg: seg_t;
    tag: tag_t;
    age: 0..2;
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
    backlog: 0..NIDX+NQ;
    in_use: 0..NIDX;
    spill_valid: boolean;
    spill_set: set_t;
    pending: segs_t;
    order: array [0..NSET-1] of set_t;
    order_n: 0..NSET;

    -- encoders, one read of the spill set in flight
    enc_seg: seg_t;
    enc_busy: boolean;
    enc_read_seg: seg_t;
    enc_age: 0..1;

    -- lines behind the staging, oldest first, with free timing
    dram: array [0..NQ-1] of tag_t;
    dram_n: 0..NQ;
    dram_ready: boolean;

    -- refill
    ref_busy: boolean;
    ref_set: set_t;
    ref_tag: tag_t;
    ref_done: array [seg_t] of boolean;

    -- egress
    eg_busy: boolean;
    eg_set: set_t;
    eg_beat: beat_t;
    eg_mode: mode_t;
    eg_next_read: segs_t;
    reads: array [0..1] of read_t;
    reads_n: 0..2;
    out_reg: beat_reg_t;

    -- downstream checks and ghosts
    expect_tag: tag_t;
    expect_beat: beat_t;
    in_engine: 0..7;
    spilled: 0..NIDX+NQ;
  end;

var
  st: state_t;

-- Helpers

function waiting_sets(s: state_t): 0..NSET;
var n: 0..NSET;
begin
  n := 0;
  for k: set_t do
    if s.sets[k].role = PASS | s.sets[k].role = REFILL then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_set_exists(s: state_t; also: boolean; also_set: set_t): boolean;
begin
  for k: set_t do
    if s.sets[k].role = FREE | also & k = also_set then
      return true;
    end;
  end;
  return false;
end;

function first_free_set(s: state_t; also: boolean; also_set: set_t): set_t;
begin
  for k: set_t do
    if s.sets[k].role = FREE | also & k = also_set then
      return k;
    end;
  end;
  error "no free set";
end;

procedure clear_reg(var r: beat_reg_t);
begin
  r.valid := false;
  undefine r.tag;
  undefine r.beat;
  undefine r.set;
  undefine r.spill;
end;

procedure free_set(var s: state_t; k: set_t);
begin
  s.sets[k].role := FREE;
  for w: seg_t do
    s.sets[k].full[w] := false;
    undefine s.sets[k].tag[w];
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
  st.ref_busy := false;
  st.eg_busy := false;
  st.reads_n := 0;
  clear_reg(st.out_reg);
  st.expect_tag := 0;
  st.expect_beat := 0;
  st.in_engine := 0;
  st.spilled := 0;
end;

ruleset up_valid: boolean do
ruleset down_ready: boolean do
ruleset enc_go: boolean do
ruleset dram_go: boolean do
ruleset dec_pick: dec_choice_t do
-- Every decision reads the registered state, and its result is seen from the
-- next cycle on. A segment is one word here, so each macro of a set holds one.
rule "clock edge"
  (dec_pick = 0 | st.ref_busy & !st.ref_done[dec_pick - 1])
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
var write_tag: tag_t;
var write_spill: boolean;
var dec_write: boolean;
var dec_seg: seg_t;
var enc_read: boolean;
var eg_read: boolean;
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
var refill_set: set_t;
var refill_complete: boolean;
var line_done: boolean;
begin
  nx := st;

  -- downstream takes the output register
  out_free := !st.out_reg.valid | down_ready;
  if st.out_reg.valid & down_ready then
    if st.out_reg.tag != st.expect_tag | st.out_reg.beat != st.expect_beat then
      error "egress sent a beat out of order or changed";
    end;
    if st.out_reg.beat = NBEAT - 1 then
      nx.expect_tag := (st.expect_tag + 1) % NTAG;
      nx.expect_beat := 0;
      nx.in_engine := nx.in_engine - 1;
    else
      nx.expect_beat := st.out_reg.beat + 1;
    end;
    clear_reg(nx.out_reg);
  end;

  -- set writes: ingress word from hold and the odd beat, else a decoder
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
      write_tag := cur.tag;
      write_spill := cur.spill;
    end;
  end;
  dec_write := false;
  if dec_pick != 0 then
    dec_seg := dec_pick - 1;
    dec_write := true;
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
    for i: 0..NSET-1 do
      if i + 1 < st.order_n then
        nx.order[i] := st.order[i + 1];
      end;
    end;
    undefine nx.order[st.order_n - 1];
    nx.order_n := st.order_n - 1;
  end;

  load_out := false;
  eg_read := false;
  if st.eg_busy then
    need_seg := st.eg_beat / 2;

    -- the needed beat has not passed the bypass register yet
    in_pipe := st.bypass.valid & st.bypass.set = st.eg_set & st.bypass.beat = st.eg_beat
      | st.in_reg.valid & st.in_reg.set = st.eg_set & st.in_reg.beat = st.eg_beat;
    caught_up := st.sets[st.eg_set].role = PASS & st.reads_n = 0
      & (in_pipe | st.ing_active & st.ing_set = st.eg_set & st.eg_beat >= st.ing_count);
    from_bypass := (st.eg_mode = BYPASS | caught_up)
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
        nx.out_reg := st.bypass;
      elsif st.reads_n > 0 & st.reads[0].age = 0 & st.reads[0].seg = need_seg
            & st.eg_mode = FROM_SET then
        load_out := true;
        nx.out_reg.valid := true;
        nx.out_reg.tag := st.reads[0].tag;
        nx.out_reg.beat := st.eg_beat;
        nx.out_reg.set := st.eg_set;
        nx.out_reg.spill := false;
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

    -- read the next word once it is written
    if st.eg_mode = FROM_SET & !caught_up & st.eg_next_read < NSEG & st.reads_n < 2 then
      if st.sets[st.eg_set].full[st.eg_next_read] then
        eg_read := true;
      end;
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
  if eg_read then
    nx.reads[nx.reads_n].seg := st.eg_next_read;
    nx.reads[nx.reads_n].tag := st.sets[st.eg_set].tag[st.eg_next_read];
    nx.reads[nx.reads_n].age := 2;
    nx.reads_n := nx.reads_n + 1;
    nx.eg_next_read := st.eg_next_read + 1;
  end;

  -- egress line end releases the set
  line_done := false;
  if load_out then
    if st.eg_beat = NBEAT - 1 then
      line_done := true;
      free_set(nx, st.eg_set);
      nx.eg_busy := false;
      undefine nx.eg_set;
      undefine nx.eg_beat;
      undefine nx.eg_mode;
      undefine nx.eg_next_read;
      if nx.reads_n != 0 then
        error "egress finished a line with reads in flight";
      end;
    else
      nx.eg_beat := st.eg_beat + 1;
    end;
  end;

  -- apply the set writes
  if write_valid then
    if write_spill & st.sets[write_set].role != SPILL
       | !write_spill & st.sets[write_set].role != PASS then
      error "ingress wrote a set that it does not own";
    end;
    if st.sets[write_set].full[write_seg] then
      error "a set word was written again before it was read";
    end;
    nx.sets[write_set].full[write_seg] := true;
    nx.sets[write_set].tag[write_seg] := write_tag;
    if write_spill then
      nx.pending := nx.pending + 1;
    end;
  end;
  if dec_write then
    if st.sets[st.ref_set].role != REFILL then
      error "a decoder wrote a set that it does not own";
    end;
    nx.sets[st.ref_set].full[dec_seg] := true;
    nx.sets[st.ref_set].tag[dec_seg] := st.ref_tag;
    nx.ref_done[dec_seg] := true;
  end;

  -- encoder read and slot release
  if st.enc_busy then
    if st.enc_age = 0 then
      nx.sets[st.spill_set].full[st.enc_read_seg] := false;
      undefine nx.sets[st.spill_set].tag[st.enc_read_seg];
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
    nx.enc_seg := (st.enc_seg + 1) % NSEG;

  end;

  -- the oldest DRAM line becomes readable
  if dram_go & st.dram_n > 0 then
    nx.dram_ready := true;
  end;

  -- refill the oldest DRAM line into a free non-spill set
  start_refill := st.dram_ready & !st.ref_busy & free_set_exists(st, false, 0);
  if start_refill then
    refill_set := first_free_set(st, false, 0);
    nx.sets[refill_set].role := REFILL;
    nx.ref_busy := true;
    nx.ref_set := refill_set;
    nx.ref_tag := st.dram[0];
    for s: seg_t do
      nx.ref_done[s] := false;
    end;
    if st.dram_n = 2 then
      nx.dram[0] := st.dram[1];
    else
      undefine nx.dram[0];
    end;
    undefine nx.dram[1];
    nx.dram_n := nx.dram_n - 1;
    nx.dram_ready := false;
    nx.in_use := nx.in_use - 1;
    nx.order[nx.order_n] := refill_set;
    nx.order_n := nx.order_n + 1;
  end;
  -- the line goes to DRAM after its last segment
  if enc_read & st.enc_seg = NSEG - 1 then
    nx.dram[nx.dram_n] := st.sets[st.spill_set].tag[st.enc_seg];
    nx.dram_n := nx.dram_n + 1;
  end;

  refill_complete := st.ref_busy & forall s: seg_t do st.ref_done[s] end;
  if refill_complete then
    nx.ref_busy := false;
    undefine nx.ref_set;
    undefine nx.ref_tag;
    undefine nx.ref_done;
    nx.spilled := nx.spilled - 1;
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
  if start_refill then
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
      keep := st.backlog = 0 & waiting_sets(st) < 2;
      if keep & free_set_exists(st, release_spill, spill_set) then
        accept := true;
        spill := false;
        k := first_free_set(st, release_spill, spill_set);
        allocations := allocations + 1;
        if release_spill then
          cover "the spill set was released at a line start" true;
          if st.pending != 0 | st.enc_busy
             | exists s: seg_t do st.sets[st.spill_set].full[s] end then
            error "spill set released while it still holds a segment";
          end;
          if k != st.spill_set then
            free_set(nx, st.spill_set);
          end;
          nx.spill_valid := false;
          undefine nx.spill_set;
        end;
        nx.sets[k].role := PASS;
        for s: seg_t do
          nx.sets[k].full[s] := false;
          undefine nx.sets[k].tag[s];
        end;
        nx.order[nx.order_n] := k;
        nx.order_n := nx.order_n + 1;
      elsif !keep & st.in_use < NIDX
            & (st.spill_valid | free_set_exists(st, false, 0)) then
        accept := true;
        spill := true;
        if st.spill_valid then
          k := st.spill_set;
        else
          k := first_free_set(st, false, 0);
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

  -- backlog counter, both changes in one cycle
  cover "a refill completed in the cycle of a spilled line start" backlog_up & refill_complete;
  if backlog_up & !refill_complete then
    nx.backlog := st.backlog + 1;
  elsif refill_complete & (!backlog_up | FAULT = 1) then
    nx.backlog := st.backlog - 1;
  end;

  if accept then
    nx.in_reg.valid := true;
    nx.in_reg.tag := st.src_tag;
    nx.in_reg.beat := st.src_beat;
    nx.in_reg.set := k;
    nx.in_reg.spill := spill;
    nx.ing_count := nx.ing_count + 1;
    if st.src_beat = NBEAT - 1 then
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

  st := nx;
end;
end; end; end; end; end;

-- Properties

invariant "the backlog counts every spilled line until its refill completes"
  st.backlog = st.spilled;

invariant "at most one set has the spill role"
  forall k: set_t do
    st.sets[k].role = SPILL -> st.spill_valid & st.spill_set = k
  end;

liveness "every accepted line leaves once upstream pauses"
  st.in_engine = 0;
