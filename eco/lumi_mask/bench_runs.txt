# Top bench runs that the luminosity mask adds or changes, as plusargs
new +test=lumi_mask +core_per_ring=16
changed +test=ring
