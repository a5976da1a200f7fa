release	1.2
base	release 1.1, commit ae559d0, final DEF sha256 0a0d9aedbd335412be636d1f0244804c5c4a637f5eae8131df3863cd2863c1ea
eco	ECO 1 (eco/eco1-rtl.patch, eco/eco1-model.patch, eco/eco1-bench.patch; eco/eco1.tcl on the routed database)
