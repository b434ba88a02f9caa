Runs
====

``runs.csv`` holds one row for each run that decided something, with the
stage it reached and its figures at that stage: worst setup slack, total
negative slack and worst hold slack in ps (at the fast corner from the clock
tree on), overflow of the global route in tracks, violations left by the
detailed router, and the cell area in um2. A commit with ``+`` means that
the run had changes on top of it that were not yet committed. Rows of the
stage ``signoff slack`` give the sign-off's own figures, with the worst
hold over both modes. The file named in the last column tells the cause,
the fix and the figures before and after.
