{
  "release": "1.2",
  "prefix": "spare_",
  "grid": {
    "columns": 8,
    "rows": 5,
    "macro_clearance_um": 4.0
  },
  "cluster": [
    {"master": "INVx1_ASAP7_75t_L", "count": 1},
    {"master": "INVx2_ASAP7_75t_L", "count": 1},
    {"master": "INVx4_ASAP7_75t_L", "count": 1},
    {"master": "BUFx2_ASAP7_75t_L", "count": 1},
    {"master": "BUFx4_ASAP7_75t_L", "count": 1},
    {"master": "NAND2x1_ASAP7_75t_L", "count": 2},
    {"master": "NOR2x1_ASAP7_75t_L", "count": 2},
    {"master": "AND2x2_ASAP7_75t_L", "count": 2},
    {"master": "OR2x2_ASAP7_75t_L", "count": 2},
    {"master": "AOI21x1_ASAP7_75t_L", "count": 2},
    {"master": "OAI21x1_ASAP7_75t_L", "count": 2},
    {"master": "AOI22x1_ASAP7_75t_L", "count": 2},
    {"master": "XOR2x2_ASAP7_75t_L", "count": 1},
    {"master": "XNOR2x2_ASAP7_75t_L", "count": 1},
    {"master": "AO22x1_ASAP7_75t_L", "count": 2},
    {"master": "SDFHx1_ASAP7_75t_L", "count": 3}
  ],
  "ties": {
    "low": "TIELOx1_ASAP7_75t_L",
    "low_count": 2,
    "high": "TIEHIx1_ASAP7_75t_L",
    "high_count": 1
  },
  "max_distance_um": 25.0,
  "revision": {
    "prefix": "revision_",
    "bits": 8,
    "value": 2
  }
}
