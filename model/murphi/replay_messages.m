-- ops 0 to 3 are L1, L2, D1 and D2. A vector here is a set of loads
-- (bit 1 L1, bit 2 L2), not a shift register, because each op is named.

const
  -- a non-zero value seeds one known fault, for make model-faults
  FAULT: 0;

type
  op_t: 0..3;
  load_t: 0..1;
  queue_t: enum { WAIT, SEL, FREED };
  load_state_t: enum { IDLE, SPEC, HIT, MISSED, REFILLED };
  result_t: enum { NONE, HIT_MSG, MISS_MSG };

  copy_t: record
    stage: 0..4;
    vec: 0..3;
    dead: boolean;
  end;

var
  -- static dependences: deps[u] is the set of loads that op u reads
  deps: array [op_t] of 0..3;
  load_op: boolean;

  -- queue
  q: array [op_t] of queue_t;
  ivec: array [op_t] of 0..3;
  fr: array [op_t] of boolean;
  rdy: array [op_t] of array [load_t] of boolean;
  svec: array [op_t] of array [load_t] of 0..3;
  copy: array [op_t] of copy_t;
  lq: array [load_t] of load_state_t;
  qdue: array [load_t] of 0..4;
  rres: array [load_t] of result_t;
  rref: array [load_t] of boolean;

  -- execution side
  mdue: array [load_t] of 0..4;
  mwait: array [load_t] of boolean;
  avail: array [load_t] of 0..4;
  done: array [op_t] of boolean;

function bit(l: load_t): 0..3;
begin
  return l + 1;
end;

function has(v: 0..3; l: load_t): boolean;
begin
  return (v & bit(l)) != 0;
end;

function is_load(u: op_t): boolean;
begin
  return u <= 1;
end;

function ready(u: op_t): boolean;
begin
  if q[u] != WAIT | copy[u].stage != 0 then
    return false;
  end;
  if u = 3 & load_op & q[1] = WAIT then
    return false;
  end;
  return forall l: load_t do has(deps[u], l) -> rdy[u][l] endforall;
end;

function source_vec(u: op_t): 0..3;
var v: 0..3;
begin
  v := 0;
  for l: load_t do
    if has(deps[u], l) then
      v := v | svec[u][l];
    end;
  end;
  return v;
end;

-- only the op half frees a load-op entry
function frees_entry(u: op_t): boolean;
begin
  return !(u = 1 & load_op) | FAULT = 3;
end;

procedure free(u: op_t);
begin
  assert q[u] != FREED "entry freed twice";
  q[u] := FREED;
  if u = 3 & load_op then
    assert q[1] != FREED "load-op entry freed twice";
    q[1] := FREED;
  end;
  if u = 1 & load_op & FAULT = 3 then
    q[3] := FREED;
  end;
end;

ruleset d1: 0..1; d2: 0..1; d3: 0..1; op: boolean do
  startstate
  begin
    deps[0] := 0;
    deps[1] := d1;
    deps[2] := 1 | (d2 * 2);
    deps[3] := 2 | d3;
    load_op := op;
    for u: op_t do
      q[u] := WAIT;
      ivec[u] := 0;
      fr[u] := false;
      for l: load_t do
        if has(deps[u], l) then
          rdy[u][l] := false;
          svec[u][l] := 0;
        else
          undefine rdy[u][l];
          undefine svec[u][l];
        end;
      end;
      copy[u].stage := 0;
      undefine copy[u].vec;
      undefine copy[u].dead;
      done[u] := false;
    end;
    for l: load_t do
      lq[l] := IDLE;
      undefine qdue[l];
      rres[l] := NONE;
      rref[l] := false;
      undefine mdue[l];
      mwait[l] := false;
      undefine avail[l];
    end;
  end;
end;

-- grant has a bit for each port (load 0, load 1, ALU) that may grant this
-- cycle; a port without it is taken by an older micro-op outside the model.
-- h0 and h1 are the results sent on the two channels, and rf names a
-- refilled load (2 for none).
ruleset grant: 0..7; h0: result_t; h1: result_t; rf: 0..2 do
  rule "clock"
    ((h0 != NONE) = (!isundefined(mdue[0]) & mdue[0] = 0)) &
    ((h1 != NONE) = (!isundefined(mdue[1]) & mdue[1] = 0)) &
    (rf != 2 -> mwait[rf])
  ==>
  var
    h: array [load_t] of result_t;
    freeing: array [op_t] of boolean;
    discard: boolean;
    v: 0..3;
    sel: array [op_t] of boolean;
  begin
    h[0] := h0;
    h[1] := h1;
    for u: op_t do
      freeing[u] := fr[u];
      fr[u] := false;
    end;

    -- execution side sends results and refills
    for l: load_t do
      if h[l] = HIT_MSG then
        avail[l] := 0;
        undefine mdue[l];
      elsif h[l] = MISS_MSG then
        mwait[l] := true;
        undefine mdue[l];
      end;
    end;

    -- registered results act on the queue
    for l: load_t do
      if rres[l] != NONE then
        if isundefined(qdue[l]) then
          error "hit or miss for a load that did not broadcast";
        end;
        assert lq[l] = SPEC & qdue[l] = 0 "hit or miss out of its slot";
        undefine qdue[l];
      elsif !isundefined(qdue[l]) then
        assert qdue[l] != 0 "no hit or miss for a broadcast load";
      end;
      if rres[l] = HIT_MSG then
        lq[l] := HIT;
        for u: op_t do
          for k: load_t do
            if has(deps[u], k) then
              if rdy[u][k] then
                svec[u][k] := svec[u][k] & (3 - bit(l));
              end;
            end;
          end;
          if q[u] = SEL & has(ivec[u], l) then
            ivec[u] := ivec[u] & (3 - bit(l));
            if ivec[u] = 0 & frees_entry(u) then
              freeing[u] := true;
            end;
          end;
          if copy[u].stage != 0 then
            copy[u].vec := copy[u].vec & (3 - bit(l));
          end;
        end;
      elsif rres[l] = MISS_MSG then
        lq[l] := MISSED;
        for u: op_t do
          for k: load_t do
            if has(deps[u], k) then
              if rdy[u][k] & has(svec[u][k], l) & (FAULT != 4 | q[u] = SEL) then
                rdy[u][k] := false;
                svec[u][k] := 0;
              end;
            end;
          end;
          if has(ivec[u], l) then
            assert q[u] = SEL "miss for a micro-op whose entry is gone";
            cover "miss returns a micro-op to waiting" true;
            cover "miss returns a micro-op that held both loads" ivec[u] = 3;
            q[u] := WAIT;
            ivec[u] := 0;
            if u = 1 & load_op then
              assert q[3] != SEL | has(ivec[3], l) "op half keeps running after its load half is cancelled";
            end;
          end;
          if copy[u].stage != 0 & has(copy[u].vec, l) then
            if copy[u].stage = 3 then
              cover "miss meets a copy on its port" true;
              copy[u].dead := true;
            elsif copy[u].stage = 2 & FAULT = 2 then
              copy[u].vec := copy[u].vec & (3 - bit(l));
            else
              cover "miss removes a copy before its port" copy[u].stage <= 2;
              cover "miss removes a load from the delay line" copy[u].stage = 4;
              copy[u].stage := 0;
              undefine copy[u].vec;
              undefine copy[u].dead;
            end;
          end;
        end;
      end;
      if rref[l] then
        assert lq[l] = MISSED "refill for a load that did not miss";
        cover "refill in the cycle of the other load's result" rres[1 - l] != NONE;
        lq[l] := REFILLED;
        for u: op_t do
          if has(deps[u], l) then
            assert !rdy[u][l] "refill reaches a source that is already ready";
            rdy[u][l] := true;
            svec[u][l] := 0;
          end;
        end;
      end;
    end;
    cover "results on both channels" rres[0] != NONE & rres[1] != NONE;
    cover "misses on both channels in one cycle" rres[0] = MISS_MSG & rres[1] = MISS_MSG;

    -- issue ports
    for u: op_t do
      if copy[u].stage = 3 then
        discard := false;
        for l: load_t do
          if has(copy[u].vec, l) then
            if rres[l] = MISS_MSG & FAULT != 1 then
              discard := true;
            end;
            if h[l] = MISS_MSG then
              discard := true;
            end;
          end;
        end;
        assert copy[u].dead -> discard "dead copy is executed";
        if discard then
          cover "execution side discards a copy" true;
          assert q[u] = WAIT | (q[u] = SEL & ivec[u] != 0) "discarded micro-op is final in the queue";
        else
          for l: load_t do
            if has(deps[u], l) then
              assert !isundefined(avail[l]) & avail[l] = 0 "micro-op executes without its load's data";
            end;
          end;
          assert !done[u] "micro-op executes twice";
          done[u] := true;
          if is_load(u) then
            mdue[u] := 4;
          end;
        end;
      end;
    end;

    -- speculative wakeup from the delay line
    for l: load_t do
      if copy[l].stage = 4 then
        assert lq[l] = IDLE "second broadcast of a load";
        lq[l] := SPEC;
        qdue[l] := 4;
        -- every load bit that the copy held has been applied by now
        assert copy[l].vec = 0 "load broadcast inherits another load's bit";
        v := bit(l);
        for u: op_t do
          if has(deps[u], l) then
            assert !rdy[u][l] "speculative wakeup reaches a ready source";
            rdy[u][l] := true;
            svec[u][l] := v;
          end;
        end;
        copy[l].stage := 0;
        undefine copy[l].vec;
        undefine copy[l].dead;
      end;
    end;

    -- select
    sel[0] := (grant & 1) != 0 & ready(0);
    sel[1] := (grant & 2) != 0 & ready(1);
    sel[2] := (grant & 4) != 0 & ready(2);
    sel[3] := (grant & 4) != 0 & ready(3) & !ready(2);
    for u: op_t do
      if sel[u] then
        v := source_vec(u);
        if u = 3 & load_op then
          cover "op half selected on a speculative wakeup" v != 0;
        end;
        q[u] := SEL;
        ivec[u] := v;
        if v = 0 & frees_entry(u) then
          fr[u] := true;
        end;
        copy[u].stage := 0;
        copy[u].vec := v;
        copy[u].dead := false;
      end;
    end;

    -- frees at the end of the cycle
    for u: op_t do
      if freeing[u] then
        free(u);
      end;
    end;

    -- copies advance; only loads enter the delay line
    for u: op_t do
      if copy[u].stage = 3 & (copy[u].dead | !is_load(u)) then
        copy[u].stage := 0;
        undefine copy[u].vec;
        undefine copy[u].dead;
      elsif copy[u].stage != 0 | sel[u] then
        copy[u].stage := copy[u].stage + 1;
      end;
    end;

    -- registers and counters
    for l: load_t do
      if !isundefined(qdue[l]) then
        qdue[l] := qdue[l] - 1;
      end;
      if !isundefined(mdue[l]) then
        mdue[l] := mdue[l] - 1;
      end;
      if !isundefined(avail[l]) then
        if avail[l] > 0 then
          avail[l] := avail[l] - 1;
        end;
      end;
      rres[l] := h[l];
      rref[l] := rf = l;
      if rf = l then
        mwait[l] := false;
        avail[l] := 3;
      end;
    end;
  end;
end;

liveness "all micro-ops issue for good"
  forall u: op_t do q[u] = FREED endforall &
  forall l: load_t do !mwait[l] & !rref[l] endforall;
