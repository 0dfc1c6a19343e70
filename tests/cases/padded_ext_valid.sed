s/^    - input39 sg13g2_[a-z0-9_]* /    - input39 sg13g2_dlygate4sd3_1 /
