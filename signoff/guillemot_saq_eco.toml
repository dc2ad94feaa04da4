include = ["signoff/guillemot_saq.limits.toml", "signoff/guillemot_saq_common.toml", "signoff/power_sources.toml"]
name = "guillemot_saq_eco"
design = "build/eco/design.json"

# the ECO's netlist is proved against the patched RTL and its synthesis
[files]
synth = "build/eco/synth/guillemot_saq.v"
def = "build/eco/final/guillemot_saq.def"
gds = "build/eco/final/guillemot_saq.gds"

# bump feed points; the grid is that of 1.0
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/eco/final/power_sources.toml"

# Everything but the changed cones stands as signed off in 1.0.
[frozen]
start = "build/flow/final/guillemot_saq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The 170 cells excepted are the gates and repair buffers of the old fan-in
cones of the 67 changed registers that drive nothing once the new cones are
connected, swept by the ECO's step 3 (build/eco/layout/3_cones.rpt lists
them). No other 1.0 cell may move or go, and the clock tree has no new sink."""
except = [
  "rebuffer11182", "rebuffer4966", "rebuffer4967", "rebuffer4968", "rebuffer4969", "rebuffer4970",
  "rebuffer4971", "rebuffer4972", "rebuffer4973", "rebuffer4975", "rebuffer4976", "rebuffer4978",
  "rebuffer4979", "rebuffer4981", "rebuffer5026", "rebuffer7367", "rebuffer893", "rebuffer894",
  "remap11903", "remap12221", "remap12222", "remap12223", "remap12338", "remap12339", "remap12340",
  "u_ahb._0768_", "u_ahb._0800_", "u_ahb._0801_", "u_ahb._0804_", "u_ahb._0807_", "u_ahb._0945_",
  "u_ahb._0947_", "u_ahb._0948_", "u_ahb._1083_", "u_ahb._1177_", "u_ahb._1182_", "u_ahb._1212_",
  "u_ahb._1312_", "u_ahb._1337_", "u_decision._06767_", "u_decision._06777_", "u_decision._06785_",
  "u_decision._06821_", "u_decision._06822_", "u_decision._06823_", "u_decision._06824_",
  "u_decision._06825_", "u_decision._06826_", "u_decision._06827_", "u_decision._06828_",
  "u_decision._06829_", "u_decision._06830_", "u_decision._06831_", "u_decision._06832_",
  "u_decision._06833_", "u_decision._06834_", "u_decision._06835_", "u_decision._06842_",
  "u_decision._06843_", "u_decision._06844_", "u_decision._06845_", "u_decision._08594_",
  "u_decision._08595_", "u_decision._08596_", "u_decision._08640_", "u_decision._08641_",
  "u_decision._08642_", "u_decision._08645_", "u_decision._08646_", "u_decision._08647_",
  "u_decision._08648_", "u_decision._08649_", "u_decision._08650_", "u_decision._08651_",
  "u_decision._08652_", "u_decision._08653_", "u_decision._08654_", "u_decision._08655_",
  "u_decision._08656_", "u_decision._08657_", "u_decision._08660_", "u_decision._08661_",
  "u_decision._08662_", "u_decision._08663_", "u_decision._08664_", "u_decision._08665_",
  "u_decision._08666_", "u_decision._08667_", "u_decision._08668_", "u_decision._08669_",
  "u_decision._08670_", "u_decision._08671_", "u_decision._08672_", "u_decision._08673_",
  "u_decision._08674_", "u_decision._08675_", "u_decision._08676_", "u_decision._08677_",
  "u_decision._08678_", "u_decision._08679_", "u_decision._08680_", "u_decision._08681_",
  "u_decision._08682_", "u_decision._08694_", "u_decision._08695_", "u_decision._08696_",
  "u_decision._08697_", "u_decision._08698_", "u_decision._08699_", "u_decision._08700_",
  "u_decision._08701_", "u_decision._08702_", "u_decision._08703_", "u_decision._08706_",
  "u_decision._08707_", "u_decision._08708_", "u_decision._08709_", "u_decision._08710_",
  "u_decision._08711_", "u_decision._08712_", "u_decision._08713_", "u_decision._08714_",
  "u_decision._08715_", "u_decision._08716_", "u_decision._08717_", "u_decision._08718_",
  "u_decision._08719_", "u_decision._08720_", "u_decision._08721_", "u_decision._08722_",
  "u_decision._08723_", "u_decision._08724_", "u_decision._08725_", "u_decision._08727_",
  "u_decision._08728_", "u_decision._08729_", "u_decision._08730_", "u_decision._08731_",
  "u_decision._08732_", "u_decision._08733_", "u_decision._08734_", "u_decision._08735_",
  "u_decision._09106_", "u_decision._09107_", "u_decision._09253_", "u_decision._09254_",
  "u_decision._09255_", "u_decision._09259_", "u_decision._09508_", "u_decision._09509_",
  "u_decision._09510_", "u_decision._09511_", "u_decision._09629_", "u_decision._09630_",
  "u_decision._09631_", "u_decision._09632_", "u_decision._09633_", "u_decision._09634_",
  "u_decision._09635_", "u_decision._09636_", "u_decision._09637_", "u_decision._09638_",
  "u_decision._09639_", "u_decision._09640_", "u_decision._09641_", "u_decision._09642_",
  "u_tap._228_", "u_tap._298_", "u_tap._299_", "u_tap._300_"
]

# The change rewrites the fan-in of 67 registers (the decision's 48 segment
# and 16 predicted flags, bit 0 of the AHB read data and bits 28 and 29 of
# the TAP shift register). Their cones in the patched netlist hold 783
# cells, against 386 in 1.0, and repair adds a few dozen, so about 850 cells
# and 1,200 nets are planned to change.
[[goal]]
figure = "cells_added"
max = 1700

[[goal]]
figure = "nets_rerouted"
max = 2400
