-- Lookup pipeline against updates

const
  ROWS: 3;
  DEPTH: 14;
  DRAIN_CYCLES: 12;
  IN_FLIGHT: 1;
  EFFECT_BOUND: 1;
  RESETS: 1;

type
  Bank: 0..1;
  Row: 0..ROWS-1;
  Bucket: 0..1;
  Version: 0..1;
  Stage: 1..12;
  DrainCount: 0..DRAIN_CYCLES;
  Age: 0..EFFECT_BOUND;
  ResetCount: 0..RESETS;

  -- a rule and its action are named by the bucket and version that committed them
  RuleName: record
    bucket: Bucket;
    version: Version;
  end;

  Location: record
    bank: Bank;
    row: Row;
  end;

  Lookup: record
    bucket: Bucket;
    enabled: boolean;
    location: Location;
    winner: RuleName;
    bypass: boolean;
    action: RuleName;
    seen: array [Version] of boolean;
    expect: Version;
  end;

  Phase: enum { COMMIT_IDLE, COMMIT_OFFER, COMMIT_POINTER, COMMIT_ACTIONS, COMMIT_DRAIN };

  Commit: record
    phase: Phase;
    bucket: Bucket;
    version: Version;
    preferred: Bank;
    named: array [Bank] of boolean;
    row: array [Bank] of Row;
    kept: Bank;
    drain: DrainCount;
    age: Age;
  end;

  PendingActions: record
    valid: boolean;
    location: Location;
    action: RuleName;
  end;

  HolderKind: enum { FREE, HELD };
  Holder: record
    kind: HolderKind;
    bucket: Bucket;
  end;

  Software: record
    active: boolean;
    recommit: boolean;
    bucket: Bucket;
    named: array [Bank] of boolean;
    row: array [Bank] of Row;
    version: array [Bucket] of Version;
    disabled_seen: boolean;
  end;

  Choice: enum { NOTHING, COMMIT0, COMMIT1, RECOMMIT, ENABLE, CORE_RESET };

var
  pipe: array [Stage] of Lookup;

  lookup_enable: boolean;
  commit: Commit;
  done: boolean;
  pending: PendingActions;

  pointer: array [Bucket] of Location;
  rule_of: array [Bank] of array [Row] of RuleName;
  action_of: array [Bank] of array [Row] of RuleName;

  holder: array [Bank] of array [Row] of Holder;
  software: Software;
  resets_left: ResetCount;

function Present(k: Stage): boolean;
begin
  return !isundefined(pipe[k].bucket);
end;

function InFlight(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for k: Stage do
    if Present(k) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- bank probed by the lookup that launches its address at this edge
function Probed(bank: Bank): boolean;
begin
  return Present(4) & pipe[4].enabled & pipe[4].location.bank = bank;
end;

-- action SRAM of this bank read by the lookup that reaches edge 12 at this edge
function ActionRead(bank: Bank): boolean;
begin
  return Present(11) & pipe[11].enabled & !pipe[11].bypass
         & pipe[11].location.bank = bank;
end;

function Same(a: Location; bank: Bank; row: Row): boolean;
begin
  return a.bank = bank & a.row = row;
end;

procedure Free(bank: Bank; row: Row);
begin
  holder[bank][row].kind := FREE;
  undefine holder[bank][row].bucket;
  undefine rule_of[bank][row];
  undefine action_of[bank][row];
end;

function FreeRowIn(bank: Bank): boolean;
begin
  return exists r: Row do holder[bank][r].kind = FREE endexists;
end;

function LowestFreeRow(bank: Bank): Row;
begin
  for r: Row do
    if holder[bank][r].kind = FREE then
      return r;
    endif;
  endfor;
  error "no free row";
end;

procedure ClearCommit();
begin
  commit.phase := COMMIT_IDLE;
  undefine commit.bucket;
  undefine commit.version;
  undefine commit.preferred;
  undefine commit.named;
  undefine commit.row;
  undefine commit.kept;
  undefine commit.drain;
  undefine commit.age;
end;

procedure ClearPending();
begin
  pending.valid := false;
  undefine pending.location;
  undefine pending.action;
end;

-- result check at edge 13
procedure Finish(l: Lookup);
begin
  if l.enabled then
    assert !isundefined(l.winner.bucket) "lookup read a row without a rule";
    assert l.winner.bucket = l.bucket "lookup hit a rule of another bucket";
    assert l.seen[l.winner.version] "lookup hit a rule that was never live during its flight";
    assert !isundefined(l.action.bucket) "lookup returned a stale action";
    assert l.action.bucket = l.winner.bucket & l.action.version = l.winner.version
      "lookup returned the action of another rule";
    assert isundefined(l.expect) | l.winner.version = l.expect
      "committed rule not in effect within the bound";
  endif;
end;

-- software accepts a commit
procedure StartCommit(b: Bucket; version: Version);
begin
  commit.phase := COMMIT_OFFER;
  commit.bucket := b;
  commit.version := version;
  commit.age := 0;
  done := false;
  for i: Bank do
    commit.named[i] := FreeRowIn(i);
    if commit.named[i] then
      commit.row[i] := LowestFreeRow(i);
      holder[i][commit.row[i]].kind := HELD;
      holder[i][commit.row[i]].bucket := b;
    endif;
  endfor;
  commit.preferred := 1 - pointer[b].bank;
  if !commit.named[commit.preferred] then
    commit.preferred := pointer[b].bank;
  endif;
  software.active := true;
  software.bucket := b;
  software.named := commit.named;
  software.row := commit.row;
  software.version[b] := version;
end;

startstate "pointer initialise"
begin
  undefine pipe;
  lookup_enable := true;
  ClearCommit();
  done := false;
  ClearPending();

  for i: Bank do
    for r: Row do
      Free(i, r);
    endfor;
  endfor;
  for b: Bucket do
    pointer[b].bank := b;
    pointer[b].row := b;
    rule_of[b][b].bucket := b;
    rule_of[b][b].version := 0;
    action_of[b][b] := rule_of[b][b];
    holder[b][b].kind := HELD;
    holder[b][b].bucket := b;
  endfor;

  software.active := false;
  software.recommit := false;
  undefine software.bucket;
  undefine software.named;
  undefine software.row;
  for b: Bucket do
    software.version[b] := 0;
  endfor;
  software.disabled_seen := false;
  resets_left := RESETS;
end;

-- Keys beyond the tracked ones are other traffic. While lookups are enabled they
-- may probe one bank of the pair, or read the action SRAM of the pending row's
-- bank, at any edge that the tracked lookups leave free, so the update writes can
-- be held off without bound. They are offered only in the phase where they make a
-- difference. A read of the other bank's action SRAM holds off nothing.
ruleset key: 0..2; choice: Choice; other_probe: 0..2; other_read: boolean do
  rule "clock edge"
    (key < 2 -> InFlight() < IN_FLIGHT)
    & (other_probe < 2 -> lookup_enable & commit.phase = COMMIT_OFFER
                          & !Probed(0) & !Probed(1))
    & (other_read -> lookup_enable & !ActionRead(0) & !ActionRead(1)
                     & (commit.phase = COMMIT_POINTER | commit.phase = COMMIT_ACTIONS))
    & (choice = COMMIT0 | choice = COMMIT1 ->
       !software.active & commit.phase = COMMIT_IDLE & (FreeRowIn(0) | FreeRowIn(1)))
    & (choice = RECOMMIT ->
       software.active & software.recommit & commit.phase = COMMIT_IDLE
       & (FreeRowIn(0) | FreeRowIn(1)))
    & (choice = ENABLE -> software.disabled_seen & !software.active)
    & (choice = CORE_RESET -> resets_left > 0)
  ==>
  var sram_busy: boolean;
  var probed: array [Bank] of boolean;
  var took: array [Bank] of boolean;
  var kept: Bank;
  var b: Bucket;
  var live: Location;
  begin
    sram_busy := other_read
                 | (pending.valid & ActionRead(pending.location.bank));
    for i: Bank do
      probed[i] := Probed(i) | other_probe = i;
    endfor;

    -- Every stage advances at every edge, so results leave in order after
    -- exactly 14 edges. The result is checked at edge 13, and edges 13 and 14
    -- are not kept in the state.
    if Present(12) then
      Finish(pipe[12]);
    endif;

    -- edge 12: action SRAM of the winning bank read
    pipe[12] := pipe[11];
    if Present(12) & pipe[12].enabled then
      if !pipe[12].bypass then
        pipe[12].action := action_of[pipe[12].location.bank][pipe[12].location.row];
      endif;
      undefine pipe[12].location;
      undefine pipe[12].bypass;
    endif;

    -- edge 11: merge and pending-action bypass
    pipe[11] := pipe[10];
    if Present(11) & pipe[11].enabled then
      if pending.valid & pending.location.bank = pipe[11].location.bank
         & pending.location.row = pipe[11].location.row then
        pipe[11].bypass := true;
        pipe[11].action := pending.action;
      else
        pipe[11].bypass := false;
      endif;
    endif;

    -- edges 6 to 10
    for k := 10 to 6 by -1 do
      pipe[k] := pipe[k - 1];
    endfor;

    -- edge 5: bank reads the row
    pipe[5] := pipe[4];
    if Present(5) & pipe[5].enabled then
      pipe[5].winner := rule_of[pipe[5].location.bank][pipe[5].location.row];
    endif;

    -- edges 3 and 4
    pipe[4] := pipe[3];
    pipe[3] := pipe[2];

    -- edge 2: pointer read, old value on a same-cycle write
    pipe[2] := pipe[1];
    if Present(2) & pipe[2].enabled then
      pipe[2].location := pointer[pipe[2].bucket];
    endif;

    -- edge 1: key and lookup enable registered
    undefine pipe[1];
    if key < 2 then
      pipe[1].bucket := key;
      pipe[1].enabled := lookup_enable;
      for v: Version do
        pipe[1].seen[v] := false;
      endfor;
      if lookup_enable & !(software.active & software.bucket = key
                           & (software.recommit | commit.phase = COMMIT_IDLE
                              | commit.age < EFFECT_BOUND)) then
        pipe[1].expect := software.version[key];
      endif;
    endif;

    -- engine: offer taken by every named bank without a lookup launch
    switch commit.phase
    case COMMIT_OFFER:
      assert commit.age = 0 "offer not taken in its first cycle";
      for i: Bank do
        took[i] := commit.named[i] & !probed[i];
        if took[i] then
          rule_of[i][commit.row[i]].bucket := commit.bucket;
          rule_of[i][commit.row[i]].version := commit.version;
          undefine action_of[i][commit.row[i]];
        endif;
      endfor;
      if took[0] | took[1] then
        kept := commit.preferred;
        if !took[kept] then
          kept := 1 - kept;
        endif;
        commit.kept := kept;
        pending.valid := true;
        pending.location.bank := kept;
        pending.location.row := commit.row[kept];
        pending.action.bucket := commit.bucket;
        pending.action.version := commit.version;
        commit.phase := COMMIT_POINTER;
      endif;

    case COMMIT_POINTER, COMMIT_ACTIONS:
      if commit.phase = COMMIT_POINTER then
        pointer[commit.bucket].bank := commit.kept;
        pointer[commit.bucket].row := commit.row[commit.kept];
        commit.phase := COMMIT_ACTIONS;
      endif;
      if !sram_busy then
        action_of[pending.location.bank][pending.location.row] := pending.action;
        ClearPending();
        commit.phase := COMMIT_DRAIN;
        commit.drain := DRAIN_CYCLES;
      endif;

    case COMMIT_DRAIN:
      if commit.drain = 1 then
        done := true;
      else
        commit.drain := commit.drain - 1;
      endif;

    else
    endswitch;
    if commit.phase != COMMIT_IDLE & commit.age < EFFECT_BOUND then
      commit.age := commit.age + 1;
    endif;

    -- software frees the old row and the unused named row at done
    if done & commit.phase = COMMIT_DRAIN then
      b := commit.bucket;
      for i: Bank do
        for r: Row do
          if holder[i][r].kind = HELD & holder[i][r].bucket = b
             & !(i = commit.kept & r = commit.row[commit.kept]) then
            Free(i, r);
          endif;
        endfor;
      endfor;
      ClearCommit();
      software.active := false;
      undefine software.bucket;
      undefine software.named;
      undefine software.row;
    endif;

    -- software commands accepted at this edge
    switch choice
    case COMMIT0:
      StartCommit(0, 1 - software.version[0]);
    case COMMIT1:
      StartCommit(1, 1 - software.version[1]);
    case RECOMMIT:
      software.recommit := false;
      StartCommit(software.bucket, software.version[software.bucket]);
    case ENABLE:
      lookup_enable := true;
      software.disabled_seen := false;
    case CORE_RESET:
      resets_left := resets_left - 1;
      undefine pipe;
      ClearCommit();
      ClearPending();
      done := false;
      lookup_enable := false;
      software.disabled_seen := true;
      if software.active then
        software.recommit := true;
      endif;
    else
    endswitch;

    -- rule live for each bucket after this edge
    for k: Stage do
      if Present(k) & pipe[k].enabled then
        live := pointer[pipe[k].bucket];
        if !isundefined(rule_of[live.bank][live.row].bucket)
           & rule_of[live.bank][live.row].bucket = pipe[k].bucket then
          pipe[k].seen[rule_of[live.bank][live.row].version] := true;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- ownership
invariant "a row is live for one bucket"
  !(pointer[0].bank = pointer[1].bank & pointer[0].row = pointer[1].row);

invariant "live row held by its bucket"
  forall b: Bucket do
    holder[pointer[b].bank][pointer[b].row].kind = HELD
    & holder[pointer[b].bank][pointer[b].row].bucket = b
    & rule_of[pointer[b].bank][pointer[b].row].bucket = b
  endforall;

invariant "free row unreferenced"
  forall i: Bank do forall r: Row do
    holder[i][r].kind = FREE ->
      !(pending.valid & Same(pending.location, i, r))
      & forall k: Stage do
          !(k >= 2 & k <= 11 & Present(k) & pipe[k].enabled & Same(pipe[k].location, i, r))
        endforall
  endforall endforall;
