-- load-dependence vectors are 5-bit values inside a cycle. Bit i names the
-- load whose hit or miss is applied i cycles from now, so bit 0 is applied at
-- the start of the cycle and bit 4 (OWN) is the load broadcasting in it.

const
  ENTRIES: 3;
  TAGS: 3;
  HIST: 5;
  OWN: 16;

  -- a non-zero value seeds one known fault, for make model-faults
  FAULT: 0;

type
  entry_t: 0..ENTRIES-1;
  tag_t: 0..TAGS;
  kind_t: enum { ALU, BR, LD, LDOP };
  phase_t: enum { PRESENT, SOURCE_A, SOURCE_C, CLOCK };
  rename_t: enum { FREE, PEND, REFL, FIN };

  src_t: record
    tag: tag_t;
    rdy: boolean;
    vec: 0..31;
  end;

  entry_rec: record
    valid: boolean;
    kind: kind_t;
    a: src_t;
    c: src_t;
    lt: src_t;
    dest: tag_t;
    iss: boolean;
    ivec: 0..31;
    lis: boolean;
    livec: 0..31;
    fr: boolean;
    gone: array [0..1] of boolean;
    rank: entry_t;
  end;

  stage_t: record
    valid: boolean;
    entry: entry_t;
    orphan: boolean;
    half: 0..1;
    vec: 0..31;
    tag: tag_t;
    sa: tag_t;
    sc: tag_t;
    sl: tag_t;
    dead: boolean;
  end;

  macro_t: record
    valid: boolean;
    kind: kind_t;
    a: src_t;
    c: src_t;
    lt: src_t;
    dest: tag_t;
  end;

  record_t: record
    live: boolean;
    age: 1..HIST;
    vec: 0..31;
  end;

  bcast_t: record
    tag: tag_t;
    vec: 0..31;
  end;
  bcasts_t: array [0..3] of bcast_t;

var
  phase: phase_t;

  -- queue
  ent: array [entry_t] of entry_rec;
  older: array [entry_t] of array [entry_t] of boolean;
  dreg: macro_t;
  drdy: boolean;
  hist: array [1..TAGS] of record_t;
  agrant: stage_t;
  asram: stage_t;
  aport: stage_t;
  lgrant: stage_t;
  lsram: stage_t;
  lport: stage_t;
  ldelay: stage_t;
  rhm: 0..2;
  rref: array [0..1] of tag_t;
  lbits: 0..31;

  -- rename and execution side
  inp: macro_t;
  rn: array [1..TAGS] of rename_t;
  rnage: array [1..TAGS] of 0..6;
  dcnt: array [1..TAGS] of 0..4;
  missed: array [1..TAGS] of boolean;
  epipe: array [0..3] of tag_t;

-- helpers

function has(v: 0..31; b: 0..31): boolean;
begin
  return (v & b) != 0;
end;

function clr(v: 0..31; b: 0..31): 0..31;
begin
  return v & (31 - b);
end;

function alu_class(k: kind_t): boolean;
begin
  return k = ALU | k = BR | k = LDOP;
end;

function alu_ready(e: entry_rec): boolean;
begin
  if !e.valid | e.fr | e.iss then
    return false;
  end;
  switch e.kind
  case ALU:
    return e.a.rdy;
  case BR:
    return e.a.rdy & e.c.rdy;
  case LDOP:
    return e.lis & e.c.rdy & e.lt.rdy;
  else
    return false;
  end;
end;

function load_ready(e: entry_rec): boolean;
begin
  if !e.valid | e.fr then
    return false;
  end;
  switch e.kind
  case LD:
    return !e.iss & e.a.rdy;
  case LDOP:
    return !e.lis & e.a.rdy;
  else
    return false;
  end;
end;

procedure none_src(var s: src_t);
begin
  s.tag := 0;
  s.rdy := true;
  s.vec := 0;
end;

procedure kill_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure orphan(var s: stage_t; e: entry_t);
begin
  if s.valid & s.entry = e then
    s.orphan := true;
  end;
end;

procedure kill_entry(var e: entry_rec);
begin
  undefine e;
  e.valid := false;
end;

procedure kill_macro(var m: macro_t);
begin
  undefine m;
  m.valid := false;
end;

-- result application

procedure hit_src(var s: src_t);
begin
  if s.rdy then
    s.vec := clr(s.vec, 1);
  end;
end;

procedure miss_src(var s: src_t);
begin
  if s.rdy & has(s.vec, 1) then
    cover "miss cancels a ready source" true;
    s.rdy := false;
    s.vec := 0;
  end;
end;

procedure shift_src(var s: src_t);
begin
  assert !has(s.vec, 1) "vector bit left after its result";
  s.vec := s.vec >> 1;
end;

procedure removed_copy(s: stage_t);
begin
  -- a removed micro-op must still own its entry and be waiting there again
  assert !s.orphan "removed micro-op has lost its entry";
  if s.half = 1 then
    assert !ent[s.entry].lis "removed load half is not waiting";
  else
    assert !ent[s.entry].iss "removed micro-op is not waiting";
  end;
end;

-- broadcast and wakeup

procedure wake(var s: src_t; b: bcasts_t);
begin
  if s.tag != 0 then
    for i: 0..3 do
      if b[i].tag = s.tag then
        assert !s.rdy "broadcast reaches a source that is already ready";
        s.rdy := true;
        s.vec := b[i].vec;
      end;
    end;
  end;
end;

procedure capture_src(var s: src_t; b: bcasts_t);
begin
  if s.tag != 0 & !s.rdy then
    if hist[s.tag].live then
      cover "capture matches a history record" true;
      cover "capture matches a speculative history record" hist[s.tag].vec != 0;
      cover "capture matches the oldest history record" hist[s.tag].age = HIST;
      if FAULT != 2 | hist[s.tag].age < HIST then
        s.rdy := true;
        s.vec := hist[s.tag].vec;
      end;
    end;
  end;
  wake(s, b);
end;

-- select

function oldest_alu(): 0..ENTRIES;
var best: 0..ENTRIES;
begin
  best := ENTRIES;
  for i: entry_t do
    if alu_ready(ent[i]) then
      if FAULT = 7 then
        if forall j: entry_t do !(alu_ready(ent[j]) & older[j][i]) endforall then
          best := i;
        end;
      else
        if forall j: entry_t do !(alu_ready(ent[j]) & older[i][j]) endforall then
          best := i;
        end;
      end;
    end;
  end;
  return best;
end;

function oldest_load(): 0..ENTRIES;
var best: 0..ENTRIES;
begin
  best := ENTRIES;
  for i: entry_t do
    if load_ready(ent[i]) then
      if forall j: entry_t do !(load_ready(ent[j]) & older[i][j]) endforall then
        best := i;
      end;
    end;
  end;
  return best;
end;

-- port checks on the execution side

function final(t: tag_t): boolean;
begin
  return t = 0 | (!isundefined(dcnt[t]) & dcnt[t] = 0);
end;

procedure port_data(s: stage_t);
begin
  assert final(s.sa) "source A not final at the port";
  assert final(s.sc) "source C not final at the port";
  assert final(s.sl) "loaded value not final at the port";
end;

procedure port_owner(s: stage_t);
begin
  if !s.orphan then
    assert !ent[s.entry].gone[s.half] "micro-op left its port twice";
    ent[s.entry].gone[s.half] := true;
  end;
end;

function discarded(s: stage_t; now: 0..2): boolean;
begin
  return (has(s.vec, 1) & rhm = 2) | (has(s.vec, 2) & now = 2);
end;

-- start

startstate
begin
  phase := PRESENT;
  for e: entry_t do
    kill_entry(ent[e]);
    for j: entry_t do
      older[e][j] := false;
    end;
  end;
  kill_macro(dreg);
  kill_macro(inp);
  drdy := true;
  for t: 1..TAGS do
    undefine hist[t];
    hist[t].live := false;
    rn[t] := FREE;
    undefine rnage[t];
    dcnt[t] := 0;
    missed[t] := false;
  end;
  kill_stage(agrant);
  kill_stage(asram);
  kill_stage(aport);
  kill_stage(lgrant);
  kill_stage(lsram);
  kill_stage(lport);
  kill_stage(ldelay);
  rhm := 0;
  rref[0] := 0;
  rref[1] := 0;
  lbits := 0;
  for i: 0..3 do
    epipe[i] := 0;
  end;
end;

-- rename presents at most one macro-op a cycle (k = 4 presents none)

function source_ok(t: tag_t; r: boolean): boolean;
begin
  if t = 0 then
    return r;
  end;
  if t = inp.dest | (inp.kind = LDOP & t = inp.lt.tag) then
    return false;
  end;
  switch rn[t]
  case FREE:
    return false;
  case FIN:
    return true;
  else
    return !r;
  end;
end;

-- rename reuses a tag only once no queued or issuing micro-op reads it
function reads(s: stage_t; t: tag_t): boolean;
begin
  return s.valid & (s.sa = t | s.sc = t | s.sl = t);
end;

function unread(t: tag_t): boolean;
begin
  return (rn[t] = FREE | (FAULT = 10 & rn[t] = FIN)) &
    (forall e: entry_t do
      !(ent[e].valid & (ent[e].a.tag = t | ent[e].c.tag = t | ent[e].lt.tag = t))
    endforall) &
    !(dreg.valid & (dreg.a.tag = t | dreg.c.tag = t | dreg.lt.tag = t)) &
    !reads(agrant, t) & !reads(asram, t) & !reads(aport, t) &
    !reads(lgrant, t) & !reads(lsram, t) & !reads(lport, t);
end;

ruleset k: 0..4; dst: 1..TAGS; ltg: 1..TAGS do
  rule "present"
    phase = PRESENT &
    (k = 4 -> dst = 1 & ltg = 1) &
    (k != 3 -> ltg = 1) &
    (k = 3 -> ltg != dst) &
    (k != 4 -> drdy & unread(dst)) &
    (k = 3 -> unread(ltg))
  ==>
  begin
    if k = 4 then
      kill_macro(inp);
      phase := CLOCK;
    else
      inp.valid := true;
      switch k
      case 0: inp.kind := ALU;
      case 1: inp.kind := BR;
      case 2: inp.kind := LD;
      else inp.kind := LDOP;
      end;
      inp.dest := dst;
      none_src(inp.a);
      none_src(inp.c);
      if k = 3 then
        inp.lt.tag := ltg;
        inp.lt.rdy := false;
        inp.lt.vec := 0;
      else
        none_src(inp.lt);
      end;
      phase := SOURCE_A;
    end;
  end;
end;

ruleset t: tag_t; r: boolean do
  rule "source A"
    phase = SOURCE_A & source_ok(t, r)
  ==>
  begin
    inp.a.tag := t;
    inp.a.rdy := r;
    if inp.kind = BR | inp.kind = LDOP then
      phase := SOURCE_C;
    else
      phase := CLOCK;
    end;
  end;

  rule "source C"
    phase = SOURCE_C & source_ok(t, r)
  ==>
  begin
    inp.c.tag := t;
    inp.c.rdy := r;
    phase := CLOCK;
  end;
end;

-- one core clock cycle; hm is the hit (1) or miss (2) on return channel 0,
-- f0 and f1 are refills on the two channels

ruleset hm: 0..2; f0: tag_t; f1: tag_t do
  rule "clock"
    phase = CLOCK &
    ((hm != 0) = (epipe[3] != 0)) &
    (f1 != 0 -> missed[f1]) &
    (f0 != 0 -> hm = 0 & f1 != 0 & f0 > f1 & missed[f0])
  ==>
  var
    b: bcasts_t;
    asel: 0..ENTRIES;
    lsel: 0..ENTRIES;
    freeing: array [entry_t] of boolean;
    target: 0..ENTRIES;
    vec: 0..31;
    adisc: boolean;
    ldisc: boolean;
    ltag_out: tag_t;
    alu_final: tag_t;
    load_hit: tag_t;
    free_count: 0..ENTRIES;
    n: 0..ENTRIES;
    r: tag_t;
    rank: 0..ENTRIES;
  begin
    for e: entry_t do
      freeing[e] := false;
    end;
    alu_final := 0;
    load_hit := 0;

    -- execution side: result of the load that left its port four cycles ago
    if hm = 1 then
      load_hit := epipe[3];
      dcnt[load_hit] := 0;
    elsif hm = 2 then
      missed[epipe[3]] := true;
    end;
    for i: 0..1 do
      if (i = 0 & f0 != 0) | (i = 1 & f1 != 0) then
        if i = 0 then
          r := f0;
        else
          r := f1;
        end;
        assert rn[r] = PEND "refill of a final value";
        missed[r] := false;
        rn[r] := REFL;
      end;
    end;

    -- registered hit or miss acts before select
    assert has(lbits, 1) = (rhm != 0) "hit or miss does not match a broadcast load";
    lbits := clr(lbits, 1);
    if rhm = 1 then
      for e: entry_t do
        if ent[e].valid then
          hit_src(ent[e].a);
          hit_src(ent[e].c);
          hit_src(ent[e].lt);
          if ent[e].iss & has(ent[e].ivec, 1) then
            ent[e].ivec := clr(ent[e].ivec, 1);
            if ent[e].ivec = 0 then
              cover "hit frees a speculatively selected entry" true;
              freeing[e] := true;
            end;
          end;
          if ent[e].lis & has(ent[e].livec, 1) then
            ent[e].livec := clr(ent[e].livec, 1);
            if FAULT = 8 & ent[e].livec = 0 then
              freeing[e] := true;
            end;
          end;
        end;
      end;
      if dreg.valid then
        hit_src(dreg.a);
        hit_src(dreg.c);
        hit_src(dreg.lt);
      end;
      for t: 1..TAGS do
        if hist[t].live then
          hist[t].vec := clr(hist[t].vec, 1);
        end;
      end;
      if agrant.valid then agrant.vec := clr(agrant.vec, 1); end;
      if asram.valid then asram.vec := clr(asram.vec, 1); end;
      if lgrant.valid then lgrant.vec := clr(lgrant.vec, 1); end;
      if lsram.valid then lsram.vec := clr(lsram.vec, 1); end;
      if ldelay.valid then ldelay.vec := clr(ldelay.vec, 1); end;
    elsif rhm = 2 then
      for e: entry_t do
        if ent[e].valid then
          miss_src(ent[e].a);
          miss_src(ent[e].c);
          miss_src(ent[e].lt);
          if ent[e].iss & has(ent[e].ivec, 1) then
            cover "miss returns a micro-op to waiting" true;
            cover "miss returns a micro-op that held two load bits" ent[e].ivec != 1;
            ent[e].iss := false;
            ent[e].ivec := 0;
          end;
          if ent[e].lis & has(ent[e].livec, 1) then
            cover "miss returns a load half to waiting" true;
            ent[e].lis := false;
            ent[e].livec := 0;
          end;
        end;
      end;
      cover "miss while another load awaits its refill" exists t: 1..TAGS do missed[t] endexists;
      cover "miss meets a captured macro-op" dreg.valid & (has(dreg.a.vec, 1) | has(dreg.c.vec, 1));
      if dreg.valid & FAULT != 4 then
        miss_src(dreg.a);
        miss_src(dreg.c);
        miss_src(dreg.lt);
      end;
      if FAULT != 3 then
        for t: 1..TAGS do
          if hist[t].live & has(hist[t].vec, 1) then
            cover "miss deletes a history record" true;
            undefine hist[t];
            hist[t].live := false;
          end;
        end;
      end;
      if agrant.valid & has(agrant.vec, 1) then
        cover "miss removes an ALU grant" true;
        removed_copy(agrant);
        kill_stage(agrant);
      end;
      if asram.valid & has(asram.vec, 1) then
        cover "miss removes an ALU SRAM read" true;
        removed_copy(asram);
        kill_stage(asram);
      end;
      if lgrant.valid & has(lgrant.vec, 1) then
        cover "miss removes a load grant" true;
        removed_copy(lgrant);
        kill_stage(lgrant);
      end;
      if lsram.valid & has(lsram.vec, 1) & FAULT != 9 then
        cover "miss removes a load SRAM read" true;
        removed_copy(lsram);
        kill_stage(lsram);
      end;
      if ldelay.valid & has(ldelay.vec, 1) then
        cover "miss removes a load from the delay line" true;
        kill_stage(ldelay);
      end;
      if aport.valid & has(aport.vec, 1) then
        cover "miss meets an ALU copy on its port" true;
        aport.dead := true;
      end;
      if lport.valid & has(lport.vec, 1) & FAULT != 5 then
        cover "miss meets a load on its port" true;
        lport.dead := true;
      end;
    end;

    -- issue ports; the execution side discards copies that name a miss
    adisc := false;
    ldisc := false;
    ltag_out := 0;
    if aport.valid then
      adisc := discarded(aport, hm);
      cover "execution side discards an ALU copy" adisc;
      assert aport.dead -> adisc "dead ALU copy is executed";
      if !adisc then
        port_data(aport);
        port_owner(aport);
        alu_final := aport.tag;
      end;
    end;
    if lport.valid then
      ldisc := discarded(lport, hm);
      cover "execution side discards a load" ldisc;
      assert lport.dead -> ldisc "dead load copy is executed";
      if !ldisc then
        port_data(lport);
        port_owner(lport);
        ltag_out := lport.tag;
      end;
    end;

    -- broadcasts of this cycle
    for i: 0..3 do
      b[i].tag := 0;
      b[i].vec := 0;
    end;
    if agrant.valid then
      b[0].tag := agrant.tag;
      b[0].vec := agrant.vec;
    end;
    if ldelay.valid then
      assert ldelay.vec = 0 "load broadcast inherits another load's bit";
      b[1].tag := ldelay.tag;
      b[1].vec := ldelay.vec | OWN;
      lbits := lbits | OWN;
    end;
    b[2].tag := rref[0];
    b[3].tag := rref[1];
    cover "refill while the queue is idle" rref[1] != 0 & forall e: entry_t do !ent[e].valid endforall & !dreg.valid;
    cover "refill in the cycle of a hit or miss" rref[1] != 0 & rhm != 0;
    for i: 0..3 do
      for j: 0..3 do
        assert i = j | b[i].tag = 0 | b[i].tag != b[j].tag "two broadcasts of one tag in a cycle";
      end;
    end;

    -- wakeup in the entries and the allocation stage
    for e: entry_t do
      if ent[e].valid then
        wake(ent[e].a, b);
        wake(ent[e].c, b);
        wake(ent[e].lt, b);
      end;
    end;
    if dreg.valid then
      wake(dreg.a, b);
      wake(dreg.c, b);
      wake(dreg.lt, b);
    end;

    -- capture compares against the history and this cycle's broadcasts
    if inp.valid then
      capture_src(inp.a, b);
      capture_src(inp.c, b);
      capture_src(inp.lt, b);
    end;

    -- select
    asel := oldest_alu();
    lsel := oldest_load();
    if asel != ENTRIES then
      for j: entry_t do
        assert !(alu_ready(ent[j]) & ent[j].rank < ent[asel].rank) "ALU select is not oldest-first";
      end;
    end;
    if lsel != ENTRIES then
      for j: entry_t do
        assert !(load_ready(ent[j]) & ent[j].rank < ent[lsel].rank) "load select is not oldest-first";
      end;
    end;

    -- grant stages read the payload SRAM at the end of this cycle
    for e: entry_t do
      if ent[e].valid & ent[e].fr then
        freeing[e] := true;
      end;
    end;
    if agrant.valid then
      assert !agrant.orphan & ent[agrant.entry].valid "ALU SRAM read of a freed entry";
    end;
    if lgrant.valid then
      assert !lgrant.orphan & ent[lgrant.entry].valid "load SRAM read of a freed entry";
    end;

    -- pipeline advance
    if aport.valid | asram.valid then
      aport := asram;
    end;
    if asram.valid | agrant.valid then
      asram := agrant;
    end;
    kill_stage(agrant);
    if lport.valid & !lport.dead then
      ldelay := lport;
    else
      kill_stage(ldelay);
    end;
    if lport.valid | lsram.valid then
      lport := lsram;
    end;
    if lsram.valid | lgrant.valid then
      lsram := lgrant;
    end;
    kill_stage(lgrant);

    if asel != ENTRIES then
      alias e: ent[asel] do
        if e.kind = LDOP then
          vec := e.c.vec | e.lt.vec;
          cover "op half selected on a speculative wakeup" vec != 0;
        else
          vec := e.a.vec | e.c.vec;
        end;
        e.iss := true;
        e.ivec := vec;
        if vec = 0 then
          if FAULT = 1 then
            freeing[asel] := true;
          else
            e.fr := true;
          end;
        end;
        agrant.valid := true;
        agrant.entry := asel;
        agrant.orphan := false;
        agrant.half := 0;
        agrant.vec := vec;
        agrant.tag := e.dest;
        agrant.sa := e.a.tag;
        agrant.sc := e.c.tag;
        agrant.sl := e.lt.tag;
        if e.kind = LDOP then
          agrant.sa := 0;
        end;
        agrant.dead := false;
      end;
    end;
    if lsel != ENTRIES then
      alias e: ent[lsel] do
        vec := e.a.vec;
        lgrant.valid := true;
        lgrant.entry := lsel;
        lgrant.orphan := false;
        lgrant.vec := vec;
        lgrant.sa := e.a.tag;
        lgrant.sc := 0;
        lgrant.sl := 0;
        lgrant.dead := false;
        cover "load selected on a speculative wakeup" vec != 0;
        if e.kind = LDOP then
          e.lis := true;
          e.livec := vec;
          lgrant.half := 1;
          lgrant.tag := e.lt.tag;
        else
          e.iss := true;
          e.ivec := vec;
          lgrant.half := 0;
          lgrant.tag := e.dest;
          if vec = 0 then
            if FAULT = 1 then
              freeing[lsel] := true;
            else
              e.fr := true;
            end;
          end;
        end;
      end;
    end;

    -- frees at the end of this cycle
    for e: entry_t do
      if freeing[e] then
        assert ent[e].valid "entry freed twice";
        rank := ent[e].rank;
        kill_entry(ent[e]);
        for j: entry_t do
          if ent[j].valid & ent[j].rank > rank then
            ent[j].rank := ent[j].rank - 1;
          end;
        end;
        orphan(agrant, e);
        orphan(asram, e);
        orphan(aport, e);
        orphan(lgrant, e);
        orphan(lsram, e);
        orphan(lport, e);
      end;
    end;

    -- allocation writes the entry and both SRAM copies at the end of this cycle
    free_count := 0;
    for e: entry_t do
      if !ent[e].valid & !freeing[e] then
        free_count := free_count + 1;
      end;
    end;
    if dreg.valid then
      target := ENTRIES;
      for e: entry_t do
        if !ent[e].valid & !freeing[e] & target = ENTRIES then
          target := e;
        end;
      end;
      assert target != ENTRIES "no free entry for a captured macro-op";
      assert !(asram.valid & asram.entry = target) "SRAM word written while the ALU copy reads it";
      assert !(lsram.valid & lsram.entry = target) "SRAM word written while the load copy reads it";
      free_count := free_count - 1;
      n := 0;
      for j: entry_t do
        if ent[j].valid then
          n := n + 1;
        end;
      end;
      alias e: ent[target] do
        e.valid := true;
        e.kind := dreg.kind;
        e.a := dreg.a;
        e.c := dreg.c;
        e.lt := dreg.lt;
        e.dest := dreg.dest;
        e.iss := false;
        e.ivec := 0;
        e.lis := false;
        e.livec := 0;
        e.fr := false;
        e.gone[0] := false;
        e.gone[1] := false;
        e.rank := n;
      end;
      for j: entry_t do
        older[target][j] := ent[j].valid & j != target;
        older[j][target] := false;
      end;
    end;
    dreg := inp;
    kill_macro(inp);

    -- dispatch broadcast history
    for t: 1..TAGS do
      if hist[t].live then
        if hist[t].age = HIST then
          undefine hist[t];
          hist[t].live := false;
        else
          hist[t].age := hist[t].age + 1;
        end;
      end;
    end;
    for i: 0..3 do
      if b[i].tag != 0 & !(FAULT = 6 & i >= 2) then
        assert !hist[b[i].tag].live "two live history records of one tag";
        hist[b[i].tag].live := true;
        hist[b[i].tag].age := 1;
        hist[b[i].tag].vec := b[i].vec;
      end;
    end;

    -- vectors shift
    for e: entry_t do
      if ent[e].valid then
        shift_src(ent[e].a);
        shift_src(ent[e].c);
        shift_src(ent[e].lt);
        ent[e].ivec := ent[e].ivec >> 1;
        ent[e].livec := ent[e].livec >> 1;
      end;
    end;
    if dreg.valid then
      shift_src(dreg.a);
      shift_src(dreg.c);
      shift_src(dreg.lt);
    end;
    for t: 1..TAGS do
      if hist[t].live then
        hist[t].vec := hist[t].vec >> 1;
      end;
    end;
    if agrant.valid then agrant.vec := agrant.vec >> 1; end;
    if asram.valid then asram.vec := asram.vec >> 1; end;
    if aport.valid then aport.vec := aport.vec >> 1; end;
    if lgrant.valid then lgrant.vec := lgrant.vec >> 1; end;
    if lsram.valid then lsram.vec := lsram.vec >> 1; end;
    if lport.valid then lport.vec := lport.vec >> 1; end;
    if ldelay.valid then ldelay.vec := ldelay.vec >> 1; end;
    lbits := lbits >> 1;

    -- returns are registered
    rhm := hm;
    rref[0] := f0;
    rref[1] := f1;
    if dreg.valid then
      drdy := free_count >= 2;
    else
      drdy := free_count >= 1;
    end;

    -- execution side and rename view
    for i: 0..2 do
      epipe[3 - i] := epipe[2 - i];
    end;
    epipe[0] := ltag_out;
    for t: 1..TAGS do
      if rn[t] = FIN then
        if rnage[t] = 5 then
          rn[t] := FREE;
          undefine rnage[t];
        else
          rnage[t] := rnage[t] + 1;
        end;
      elsif rn[t] = REFL & !(t = f0 | t = f1) then
        rn[t] := FIN;
        rnage[t] := 1;
      end;
      if !isundefined(dcnt[t]) then
        if dcnt[t] > 0 then
          dcnt[t] := dcnt[t] - 1;
        end;
      end;
    end;
    if f0 != 0 then dcnt[f0] := 3; end;
    if f1 != 0 then dcnt[f1] := 3; end;
    if alu_final != 0 then
      assert rn[alu_final] = PEND "second final result of one tag";
      rn[alu_final] := FIN;
      rnage[alu_final] := 3;
      dcnt[alu_final] := 0;
    end;
    if load_hit != 0 then
      assert rn[load_hit] = PEND "second final result of one tag";
      rn[load_hit] := FIN;
      rnage[load_hit] := 4;
    end;
    if dreg.valid then
      rn[dreg.dest] := PEND;
      undefine rnage[dreg.dest];
      undefine dcnt[dreg.dest];
      if dreg.kind = LDOP then
        rn[dreg.lt.tag] := PEND;
        undefine rnage[dreg.lt.tag];
        undefine dcnt[dreg.lt.tag];
      end;
    end;

    phase := PRESENT;
  end;
end;

-- every dispatched macro-op can still issue for good and be freed
liveness "queue drains"
  phase = PRESENT &
  (forall e: entry_t do !ent[e].valid endforall) &
  !dreg.valid & !agrant.valid & !asram.valid & !aport.valid &
  !lgrant.valid & !lsram.valid & !lport.valid & !ldelay.valid &
  (forall t: 1..TAGS do !missed[t] & rn[t] != REFL endforall) &
  rhm = 0 & rref[0] = 0 & rref[1] = 0;
