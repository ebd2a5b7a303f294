-- Completion and release pipeline
--
-- One rule is one clock cycle. One stream has four tags, all in one word of
-- the count macro and of the CID macro. Commands have one or two slots and
-- completions carry one or two slots. A completion waits in the input
-- register, then takes the newly-given flag and presents its read (stage
-- 0), gets the read data and adds (stage 1), and presents its write (stage
-- 2). Release reads both macros for the oldest done tag in a cycle in which
-- the completion pipeline presents no read and neither macro is written,
-- and releases the tag in the next cycle.
--
-- Left out: other streams and words, the class bit, malformed and unmapped
-- completions (they use the same input as channel completions), rel_ready
-- stalls and the round-robin over streams.

const
  TAG_COUNT: 4;
  MOST_SLOTS: 2;

  -- Forward the whole word of the last two writes, ahead of the
  -- newly-given flag. Set true to see a first completion start from a
  -- count that its command never wrote.
  FORWARD_WHOLE_WORD: false;

  -- A completion that needs a read waits in stage 0 while the write port
  -- writes its word, because the macro returns an unknown word then. Set
  -- false to let it read, which the lane rule would then rely on.
  HOLD_READ_ON_WRITE: true;

  OK: 0;
  MEDIA: 1;

type
  tag_t: 0..TAG_COUNT-1;
  tag_count_t: 0..TAG_COUNT;
  slots_t: 1..MOST_SLOTS;
  count_t: 0..MOST_SLOTS;
  status_t: OK..MEDIA;

  -- An undefined lane holds no value (unknown in simulation). Current
  -- marks a lane written by the command that now owns its tag.
  lane_t: record
    count: count_t;
    status: status_t;
    current: boolean;
  end;

  word_t: array [tag_t] of lane_t;

  completion_t: record
    valid: boolean;
    tag: tag_t;
    slots: slots_t;
    status: status_t;
    echo: slots_t;
    waited: 0..2;
  end;

  stage1_t: record
    valid: boolean;
    tag: tag_t;
    slots: slots_t;
    status: status_t;
    echo: slots_t;
    newly: boolean;
    read: boolean;
    collided: boolean;
  end;

  stage2_t: record
    valid: boolean;
    tag: tag_t;
    slots: slots_t;
    lane: lane_t;
    done: boolean;
    word: word_t;
  end;

  written_t: record
    valid: boolean;
    tag: tag_t;
    lane: lane_t;
    word: word_t;
  end;

  release_t: record
    valid: boolean;
    tag: tag_t;
  end;

  command_t: record
    slots: slots_t;
    sent: count_t;
    counted: count_t;
    truth: status_t;
  end;

var
  -- macros
  count_word: word_t;
  cid_known: array [tag_t] of boolean;

  -- tag flags and ring
  newly: array [tag_t] of boolean;
  done: array [tag_t] of boolean;
  next_tag: tag_t;
  unreleased: tag_count_t;

  -- completion pipeline
  held: completion_t;
  stage1: stage1_t;
  stage2: stage2_t;
  last_write: written_t;

  -- release
  release_read: release_t;

  -- ghost
  command: array [tag_t] of command_t;

-- Ring

function oldest(): tag_t;
begin
  return (next_tag + TAG_COUNT - unreleased) % TAG_COUNT;
end;

function given(tag: tag_t): boolean;
begin
  return (tag + TAG_COUNT - oldest()) % TAG_COUNT < unreleased;
end;

function worse(a: status_t; b: status_t): status_t;
begin
  return a > b ? a : b;
end;

-- The first completion of a two-slot command reports a media error and
-- the others are ok, so a status that is replaced instead of kept at its
-- worst, or a lane of another command, shows in the release.
function arrival_status(tag: tag_t): status_t;
begin
  return command[tag].slots = 2 & command[tag].sent = 0 ? MEDIA : OK;
end;

-- Stage 0

-- A completion needs no read when a write in its forwarding window
-- will supply its lane or when its tag is newly given
function needs_read(): boolean;
var covered: boolean;
begin
  if !held.valid then
    return false;
  end;
  if FORWARD_WHOLE_WORD then
    covered := stage1.valid | stage2.valid;
  else
    covered := (stage1.valid & stage1.tag = held.tag) | (stage2.valid & stage2.tag = held.tag);
  end;
  return !newly[held.tag] & !covered;
end;

function held_back(): boolean;
begin
  return HOLD_READ_ON_WRITE & needs_read() & stage2.valid;
end;

function read_port_busy(): boolean;
begin
  return needs_read() & !held_back();
end;

-- Release

-- The tag whose release read is due next, or TAG_COUNT for none
function release_candidate(): tag_count_t;
var tag: tag_t;
begin
  if release_read.valid then
    if unreleased < 2 then
      return TAG_COUNT;
    end;
    tag := (oldest() + 1) % TAG_COUNT;
  else
    if unreleased = 0 then
      return TAG_COUNT;
    end;
    tag := oldest();
  end;
  return done[tag] ? tag : TAG_COUNT;
end;

-- Mark the lanes that the command now owning the tag has not written
procedure forget_lane(var word: word_t; tag: tag_t);
begin
  if !isundefined(word[tag].count) then
    word[tag].current := false;
  end;
end;

-- Stage 1

-- Check a lane value taken from the macro or a forwarded write
procedure check_source(lane: lane_t; from_read: boolean; collided: boolean);
begin
  if from_read & collided then
    error "count taken from a read presented in the cycle of a write to its word";
  end;
  if isundefined(lane.count) then
    error "count taken from a lane that was never written";
  end;
  if !lane.current then
    error "count taken from a lane that this command has not written";
  end;
end;

procedure compute_stage1(var result: stage2_t);
var base: lane_t;
    forwarded: word_t;
    from_forward: boolean;
    from_read: boolean;
    newly_zero: boolean;
begin
  undefine result;
  result.valid := false;
  if !stage1.valid then
    return;
  end;

  undefine forwarded;
  from_forward := false;
  from_read := false;
  newly_zero := false;
  undefine base;

  -- Pick the source of the lane
  if FORWARD_WHOLE_WORD then
    if stage2.valid then
      forwarded := stage2.word;
      from_forward := true;
    elsif last_write.valid then
      forwarded := last_write.word;
      from_forward := true;
    end;
    if from_forward then
      base := forwarded[stage1.tag];
    elsif stage1.newly then
      newly_zero := true;
    else
      from_read := true;
    end;
  else
    if stage2.valid & stage2.tag = stage1.tag then
      base := stage2.lane;
    elsif last_write.valid & last_write.tag = stage1.tag then
      base := last_write.lane;
    elsif stage1.newly then
      newly_zero := true;
    else
      from_read := true;
    end;
  end;

  if from_read then
    if !stage1.read then
      error "lane needed from a read that was not presented";
    end;
    if !stage1.collided then
      base := count_word[stage1.tag];
    end;
  end;

  if newly_zero then
    base.count := 0;
    base.status := OK;
    base.current := true;
  else
    check_source(base, from_read, stage1.collided);
  end;

  -- Add the completion
  if base.count + stage1.slots > stage1.echo then
    error "slots done exceed the slot count";
  end;
  result.valid := true;
  result.tag := stage1.tag;
  result.slots := stage1.slots;
  result.lane.count := base.count + stage1.slots;
  result.lane.status := worse(base.status, stage1.status);
  result.lane.current := true;
  result.done := result.lane.count = stage1.echo;

  -- Keep the whole word for the old forwarding rule
  if FORWARD_WHOLE_WORD then
    if from_forward then
      result.word := forwarded;
    elsif stage1.read & !stage1.collided then
      result.word := count_word;
    end;
    result.word[stage1.tag] := result.lane;
  end;
end;

startstate "reset"
begin
  undefine count_word;
  for tag: tag_t do
    cid_known[tag] := false;
    newly[tag] := false;
    done[tag] := false;
  end;
  next_tag := 0;
  unreleased := 0;
  undefine held;
  held.valid := false;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine last_write;
  last_write.valid := false;
  undefine release_read;
  release_read.valid := false;
  undefine command;
end;

-- One clock cycle. Intake may give the next tag (give is its slot count)
-- and one completion may arrive (arrive = TAG_COUNT for none).
ruleset give: 0..MOST_SLOTS;
        arrive: tag_count_t;
        slots: slots_t do
  rule "clock"
    (give = 0 | unreleased < TAG_COUNT)
    & (arrive = TAG_COUNT
       ? slots = 1
       : given(arrive)
         & command[arrive].sent + slots <= command[arrive].slots
         & (!held.valid | !held_back()))
  ==>
  var next_stage1: stage1_t;
      next_stage2: stage2_t;
      next_release: release_t;
      candidate: tag_count_t;
      freed: boolean;
      tag: tag_t;
  begin
    -- Release the tag read last cycle
    freed := false;
    if release_read.valid then
      tag := release_read.tag;
      if tag != oldest() then
        error "release out of order";
      end;
      if command[tag].counted != command[tag].slots then
        error "release before every slot has completed";
      end;
      if isundefined(count_word[tag].count) then
        error "release read a lane that was never written";
      end;
      if !count_word[tag].current then
        error "release read a lane of another command";
      end;
      if count_word[tag].count != command[tag].slots then
        error "release with wrong slots done";
      end;
      if count_word[tag].status != command[tag].truth then
        error "release with wrong status";
      end;
      if !cid_known[tag] then
        error "release read an unknown CID";
      end;
      undefine command[tag];
      freed := true;
    end;

    -- Present the release read in a free cycle of both macros
    undefine next_release;
    next_release.valid := false;
    candidate := release_candidate();
    if candidate != TAG_COUNT & !read_port_busy() & !stage2.valid & give = 0 then
      next_release.valid := true;
      next_release.tag := candidate;
    end;

    -- Add in stage 1 with the read data or a forwarded lane
    compute_stage1(next_stage2);

    -- Take the held completion into stage 0 unless it must wait
    undefine next_stage1;
    next_stage1.valid := false;
    if held.valid & held_back() then
      if held.waited = 2 then
        error "a completion waits more than two cycles for a write of its word";
      end;
      held.waited := held.waited + 1;
    end;
    if held.valid & !held_back() then
      next_stage1.valid := true;
      next_stage1.tag := held.tag;
      next_stage1.slots := held.slots;
      next_stage1.status := held.status;
      next_stage1.echo := held.echo;
      next_stage1.newly := newly[held.tag];
      next_stage1.read := needs_read();
      next_stage1.collided := needs_read() & stage2.valid;
      newly[held.tag] := false;
      undefine held;
      held.valid := false;
    end;

    -- Write stage 2 under its lane mask
    if stage2.valid then
      count_word[stage2.tag] := stage2.lane;
      if stage2.done then
        done[stage2.tag] := true;
      end;
      command[stage2.tag].counted := command[stage2.tag].counted + stage2.slots;
      last_write.valid := true;
      last_write.tag := stage2.tag;
      last_write.lane := stage2.lane;
      last_write.word := stage2.word;
    else
      undefine last_write;
      last_write.valid := false;
    end;

    -- Register a new completion
    if arrive != TAG_COUNT then
      held.valid := true;
      held.tag := arrive;
      held.slots := slots;
      held.status := arrival_status(arrive);
      held.echo := command[arrive].slots;
      held.waited := 0;
      command[arrive].sent := command[arrive].sent + slots;
      command[arrive].truth := worse(command[arrive].truth, held.status);
    end;

    -- Give the next tag and write its CID lane
    if give != 0 then
      tag := next_tag;
      newly[tag] := true;
      done[tag] := false;
      cid_known[tag] := true;
      forget_lane(count_word, tag);
      forget_lane(next_stage2.word, tag);
      forget_lane(last_write.word, tag);
      command[tag].slots := give;
      command[tag].sent := 0;
      command[tag].counted := 0;
      command[tag].truth := OK;
      next_tag := (next_tag + 1) % TAG_COUNT;
      unreleased := unreleased + 1;
    end;

    if freed then
      unreleased := unreleased - 1;
    end;
    stage1 := next_stage1;
    stage2 := next_stage2;
    release_read := next_release;
  end;
end;

invariant "a tag is done exactly when all its slots have completed"
  forall tag: tag_t do
    given(tag) -> (done[tag] = (command[tag].counted = command[tag].slots))
  end;

liveness "a done oldest tag is released"
  unreleased = 0 | !done[oldest()];

-- Coverage

cover "a completion waits for a write of its word"
  held.valid & held_back();

cover "a completion takes the lane being written"
  stage1.valid & stage2.valid & stage2.tag = stage1.tag;

cover "a completion takes the lane written last cycle"
  stage1.valid & last_write.valid & last_write.tag = stage1.tag
  & !(stage2.valid & stage2.tag = stage1.tag);

cover "a first completion follows a write of another tag in its word"
  stage1.valid & stage1.newly & stage2.valid & stage2.tag != stage1.tag;

cover "a done oldest tag waits for a free cycle"
  release_candidate() != TAG_COUNT & (read_port_busy() | stage2.valid);

cover "a newly given tag holds the count of its previous command"
  exists tag: tag_t do
    given(tag) & newly[tag] & !isundefined(count_word[tag].count)
  end;

cover "every tag is given"
  unreleased = TAG_COUNT;

cover "a completion waits two cycles"
  held.valid & held.waited = 2;
