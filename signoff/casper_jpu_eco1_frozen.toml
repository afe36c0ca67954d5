# ECO 1's [frozen] table, written by flow/casper_jpu/eco1_frozen.py (make eco1-frozen)
# from release 1.2's final DEF and ECO 1's final DEF. Do not edit it by hand:
# make eco1-frozen-check fails when a rebuild removes other cells.

[frozen]
start = "build/casper_jpu/results/asap7/casper_jpu/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 replaces the logic of the read data registers' old cones, which eco1_func.tcl removes once nothing reads it (87 cells). The rows where its new cells and hold buffers were placed are refilled, and 529 fill and decap cells of those gaps are removed or take another width in place, which the placement check does not count."
except = [
  "_23618_",
  "_23619_",
  "_23621_",
  "_23623_",
  "_23624_",
  "_25289_",
  "_25290_",
  "_25291_",
  "_25292_",
  "_25293_",
  "_25294_",
  "_25295_",
  "_25296_",
  "_25298_",
  "_25299_",
  "_25300_",
  "_25301_",
  "_25302_",
  "_25303_",
  "_25305_",
  "_25306_",
  "_25307_",
  "_25308_",
  "_25311_",
  "_25312_",
  "_25313_",
  "_25314_",
  "_25315_",
  "_25316_",
  "_25317_",
  "_25318_",
  "_25319_",
  "_25320_",
  "_25322_",
  "_25323_",
  "_25324_",
  "_25325_",
  "_25326_",
  "_25327_",
  "_25329_",
  "_25330_",
  "_25331_",
  "_25332_",
  "_25335_",
  "_25336_",
  "_25337_",
  "_25338_",
  "_25339_",
  "_25340_",
  "_25341_",
  "_25342_",
  "_25343_",
  "_25344_",
  "_25345_",
  "_25346_",
  "_25347_",
  "_25348_",
  "_25349_",
  "_25350_",
  "_25351_",
  "_25352_",
  "_25353_",
  "_25354_",
  "_25355_",
  "_25356_",
  "_25357_",
  "_25358_",
  "_25359_",
  "_25360_",
  "_25361_",
  "_25362_",
  "_25363_",
  "_25364_",
  "_25365_",
  "_25366_",
  "_25367_",
  "_25368_",
  "_25369_",
  "_25370_",
  "_25371_",
  "_25372_",
  "_25373_",
  "_25374_",
  "_25375_",
  "_25376_",
  "place4154",
  "place4922",
]
