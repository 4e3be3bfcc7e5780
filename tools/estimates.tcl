# Wire estimates of placement and global routes foretell extraction by the
# kit's rules file, in place of one resistance and capacitance per um for
# every signal wire.
proc estimate_by_rules {rules} {
  set_extraction_rules_file $rules
}
