# SIGN-OFF OF THE DERIVATIVE TOP
# After the spared partition's own run, whose result the top's levels check
# reads. The ECO's patched sources hold the design, its benches and faults.
signoff-$(ROW_TOP): mo-src row-gds signoff-$(ROW_PART)
