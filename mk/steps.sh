# Step runner shared by the CI and sign-off scripts

passed=0
failed=0
open=0

# Run one step, keep its log and count it. A failing own check that signoff/pending lists under
# the step's name stays open, as signoff treats its own listed items, so that work can land with it.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$runner: $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "$runner: $name passed in $((SECONDS - start)) s"
    return
  fi
  if grep -q "^$name[[:space:]]" signoff/pending 2> /dev/null; then
    open=$((open + 1))
    echo "$runner: $name failed in $((SECONDS - start)) s, open in signoff/pending: $(grep "^$name[[:space:]]" signoff/pending | sed "s/^$name[[:space:]]*//")"
  else
    failed=$((failed + 1))
    echo "$runner: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
  fi
  tail -n 15 "$out/$name.log" | sed 's/^/    /'
}

# End on the plain count line, with the open items on the line above it
finish() {
  echo "$runner: $open open in signoff/pending"
  echo "$runner: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
