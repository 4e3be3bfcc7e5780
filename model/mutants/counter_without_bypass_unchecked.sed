# model: counter
# expect: hit added to an entry that holds another index
s/^    view := after;/    view := table;/
/^invariant "every hit counted once"/,/^  end;/d
