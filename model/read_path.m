-- Read direction of one tile: TSV up ports, R3 seq grants, PHY read ports

const
  PC_COUNT: 2;
  ARRAY_COUNT: 2;
  BEATS: 2;
  SEQ_MOD: 2;
  CREDITS: 2;
  WORD_MOD: 4;
  LINK_DEPTH: 2;
  OUT_DEPTH: 2;

  SEQ_GRANT: true;
  OWED_WORD: true;
  WORD_END_STOP: true;
  FLUSH_ALLOWED: true;

type
  pc_t: 0..PC_COUNT-1;
  array_t: 0..ARRAY_COUNT-1;
  beat_t: 0..BEATS-1;
  seq_t: 0..SEQ_MOD-1;
  credit_t: 0..CREDITS;
  link_fill_t: 0..LINK_DEPTH;
  out_fill_t: 0..OUT_DEPTH;

  -- word is the true word number since reset or flush. WORD_MOD is a
  -- multiple of SEQ_MOD above CREDITS, so it tells apart every word that may
  -- be outstanding at once. The far side sends only word % SEQ_MOD as
  -- tsv_up_seq.
  word_t: 0..WORD_MOD-1;

  beat_r: record
    pc: pc_t;
    word: word_t;
    beat: beat_t;
  end;

var
  enable: boolean;
  settled: boolean;

  -- far side
  far_word: array [pc_t] of word_t;
  outstanding: array [pc_t] of credit_t;
  offer: array [array_t] of beat_r;

  -- TSV up ports, R1 and R2
  owed: array [array_t] of boolean;
  link: array [array_t] of array [0..LINK_DEPTH-1] of beat_r;
  link_fill: array [array_t] of link_fill_t;

  -- R3 grants, R4 and R5
  grant: array [pc_t] of array_t;
  grant_beat: array [pc_t] of beat_t;
  expect: array [pc_t] of seq_t;
  expect_word: array [pc_t] of word_t;
  out: array [pc_t] of array [0..OUT_DEPTH-1] of beat_r;
  out_fill: array [pc_t] of out_fill_t;
  rd_count: array [pc_t] of beat_t;
  pad: array [pc_t] of boolean;

  -- host
  host_word: array [pc_t] of word_t;

function next_beat(b: beat_t): beat_t;
begin
  return (b + 1) % BEATS;
end;

function next_word(w: word_t): word_t;
begin
  return (w + 1) % WORD_MOD;
end;

function seq_of(w: word_t): seq_t;
begin
  return w % SEQ_MOD;
end;

-- The tile frames each up port by count. The far side keeps to rule 1, so
-- the port is inside a word exactly when its offered beat is not beat 0.
function inside_word(a: array_t): boolean;
begin
  return !isundefined(offer[a].beat) & offer[a].beat != 0;
end;

function head_expected(a: array_t; p: pc_t): boolean;
begin
  return link_fill[a] > 0 & link[a][0].beat = 0 & link[a][0].pc = p
       & (!SEQ_GRANT | seq_of(link[a][0].word) = expect[p]);
end;

function in_tile(p: pc_t; w: word_t): boolean;
begin
  return !isundefined(grant[p])
       | exists a: array_t do exists i: 0..LINK_DEPTH-1 do
           i < link_fill[a] & link[a][i].pc = p & link[a][i].word = w
         end end;
end;

function on_its_way(p: pc_t; w: word_t): boolean;
begin
  return exists a: array_t do
    !isundefined(offer[a].pc) & offer[a].pc = p & offer[a].word = w
    & (enable | owed[a] | inside_word(a))
  end;
end;

function waiting(p: pc_t): boolean;
begin
  return exists a: array_t do exists i: 0..LINK_DEPTH-1 do
    i < link_fill[a] & link[a][i].pc = p & link[a][i].word != expect_word[p]
  end end;
end;

procedure pop_link(a: array_t);
begin
  for i: 0..LINK_DEPTH-2 do
    link[a][i] := link[a][i+1];
  end;
  undefine link[a][LINK_DEPTH-1];
  link_fill[a] := link_fill[a] - 1;
end;

procedure pop_out(p: pc_t);
begin
  for i: 0..OUT_DEPTH-2 do
    out[p][i] := out[p][i+1];
  end;
  undefine out[p][OUT_DEPTH-1];
  out_fill[p] := out_fill[p] - 1;
end;

function drained(): boolean;
begin
  return forall a: array_t do link_fill[a] = 0 & !owed[a] & !inside_word(a) end
       & forall p: pc_t do
           isundefined(grant[p]) & out_fill[p] = 0 & rd_count[p] = 0 & !pad[p]
         end;
end;

function idle(): boolean;
begin
  return drained()
       & forall a: array_t do isundefined(offer[a].pc) end
       & forall p: pc_t do outstanding[p] = 0 end;
end;

-- Reset

startstate "reset"
begin
  assert WORD_MOD % SEQ_MOD = 0 & WORD_MOD > CREDITS "word numbers too few";
  enable := true;
  settled := false;
  for p: pc_t do
    far_word[p] := 0;
    outstanding[p] := 0;
    undefine grant[p];
    undefine grant_beat[p];
    expect[p] := 0;
    expect_word[p] := 0;
    undefine out[p];
    out_fill[p] := 0;
    rd_count[p] := 0;
    pad[p] := false;
    host_word[p] := 0;
  end;
  for a: array_t do
    undefine offer[a];
    owed[a] := false;
    undefine link[a];
    link_fill[a] := 0;
  end;
end;

-- Far side

-- Raising valid on beat 0 is the step that rules 2 and 3 order and count.
ruleset p: pc_t; a: array_t do
  rule "far side offers word"
    isundefined(offer[a].pc) & outstanding[p] < CREDITS
  ==>
  begin
    offer[a].pc := p;
    offer[a].word := far_word[p];
    offer[a].beat := 0;
    far_word[p] := next_word(far_word[p]);
    outstanding[p] := outstanding[p] + 1;
  end;
end;

-- TSV up port

ruleset a: array_t do
  rule "up port takes beat"
    !isundefined(offer[a].pc) & link_fill[a] < LINK_DEPTH
    & ((WORD_END_STOP & inside_word(a)) | enable | owed[a])
  ==>
  begin
    link[a][link_fill[a]] := offer[a];
    link_fill[a] := link_fill[a] + 1;
    if offer[a].beat = 0 then
      owed[a] := false;
    end;
    if offer[a].beat = BEATS - 1 then
      undefine offer[a];
    else
      offer[a].beat := offer[a].beat + 1;
    end;
  end;
end;

-- R3 grant in seq order

ruleset p: pc_t do
  rule "grant read port"
    isundefined(grant[p]) & exists a: array_t do head_expected(a, p) end
  ==>
  begin
    for a: array_t do
      if isundefined(grant[p]) & head_expected(a, p) then
        assert link[a][0].word = expect_word[p] "read word granted out of order";
        grant[p] := a;
        grant_beat[p] := 0;
      end;
    end;
  end;

  rule "move beat to read port"
    !isundefined(grant[p]) & link_fill[grant[p]] > 0 & out_fill[p] < OUT_DEPTH
  ==>
  var a: array_t;
  begin
    a := grant[p];
    assert link[a][0].pc = p & link[a][0].beat = grant_beat[p] "two words interleaved on an array";
    out[p][out_fill[p]] := link[a][0];
    out_fill[p] := out_fill[p] + 1;
    pop_link(a);
    if grant_beat[p] = BEATS - 1 then
      undefine grant[p];
      undefine grant_beat[p];
      expect[p] := (expect[p] + 1) % SEQ_MOD;
      expect_word[p] := next_word(expect_word[p]);
    else
      grant_beat[p] := grant_beat[p] + 1;
    end;
  end;
end;

-- Host

ruleset p: pc_t do
  rule "host takes beat"
    !pad[p] & out_fill[p] > 0
  ==>
  begin
    assert out[p][0].pc = p "beat on the wrong read port";
    assert out[p][0].word = host_word[p] "read word out of order";
    assert out[p][0].beat = rd_count[p] "read beat out of order";
    pop_out(p);
    rd_count[p] := next_beat(rd_count[p]);
    if rd_count[p] = 0 then
      host_word[p] := next_word(host_word[p]);
      assert outstanding[p] > 0 "read credit returned twice";
      outstanding[p] := outstanding[p] - 1;
    end;
  end;

  rule "host takes zero beat"
    pad[p]
  ==>
  begin
    rd_count[p] := next_beat(rd_count[p]);
    if rd_count[p] = 0 then
      pad[p] := false;
    end;
  end;
end;

-- Control register

rule "clear enable"
  enable & !settled
==>
begin
  enable := false;
  for a: array_t do
    owed[a] := OWED_WORD & !isundefined(offer[a].pc) & !inside_word(a);
  end;
end;

-- An owed word is still taken after a new enable, so the flag can go.
rule "set enable"
  !enable & !settled
==>
begin
  enable := true;
  for a: array_t do
    owed[a] := false;
  end;
end;

-- The far side and the host restart in the same step as the flush. Nothing
-- enters the tile between a flush and the next enable, so a later restart
-- reaches the same states.
rule "flush"
  FLUSH_ALLOWED & !enable & !settled
==>
begin
  for a: array_t do
    undefine offer[a];
    owed[a] := false;
    undefine link[a];
    link_fill[a] := 0;
  end;
  for p: pc_t do
    far_word[p] := 0;
    outstanding[p] := 0;
    undefine grant[p];
    undefine grant_beat[p];
    expect[p] := 0;
    expect_word[p] := 0;
    undefine out[p];
    out_fill[p] := 0;
    pad[p] := rd_count[p] != 0;
    host_word[p] := 0;
  end;
end;

-- From here on the control register is never written again, so the
-- liveness property below asks for progress without another flush.
rule "stop control writes"
  !settled
==>
begin
  settled := true;
end;

-- Properties

invariant "one read port per array"
  forall p: pc_t do forall q: pc_t do
    p = q | isundefined(grant[p]) | isundefined(grant[q]) | grant[p] != grant[q]
  end end;

invariant "credits match words in flight"
  forall p: pc_t do
    outstanding[p] = (far_word[p] + WORD_MOD - host_word[p]) % WORD_MOD
  end;

invariant "waiting word has its predecessor inside or on its way"
  forall p: pc_t do
    waiting(p) -> in_tile(p, expect_word[p]) | on_its_way(p, expect_word[p])
  end;

-- With the enable set, everything offered reaches the host. With it clear,
-- the tile drains and words the far side still offers wait at the ports.
liveness "drain completes and every word is delivered"
  settled & drained() & (enable -> idle());
