{
 "0": [
  3,
  -199,
  "_048329_",
  "or",
  [
   [
    "_038582_",
    1
   ],
   [
    "_048328_",
    1
   ],
   [
    "_038755_",
    0
   ]
  ]
 ],
 "1": [
  3,
  -256,
  "_057303_",
  "or",
  [
   [
    "_057294_",
    0
   ],
   [
    "_041058_",
    1
   ],
   [
    "_041700_",
    1
   ]
  ]
 ],
 "2": [
  4,
  -297,
  "_040881_",
  "or",
  [
   [
    "_040164_",
    0
   ],
   [
    "_040017_",
    1
   ],
   [
    "_040878_",
    1
   ],
   [
    "_041036_",
    0
   ]
  ]
 ],
 "3": [
  3,
  -225,
  "_029350_",
  "or",
  [
   [
    "_028864_",
    0
   ],
   [
    "_029344_",
    0
   ],
   [
    "_029349_",
    1
   ]
  ]
 ],
 "4": [
  2,
  -155,
  "_035788_",
  "or",
  [
   [
    "_035700_",
    1
   ],
   [
    "_035787_",
    1
   ]
  ]
 ],
 "5": [
  1,
  -255,
  "_047971_",
  "or",
  [
   [
    "_037656_",
    0
   ]
  ]
 ],
 "6": [
  3,
  -148,
  "_049236_",
  "or",
  [
   [
    "_049057_",
    1
   ],
   [
    "_039855_",
    0
   ],
   [
    "_040874_",
    1
   ]
  ]
 ],
 "7": [
  3,
  -201,
  "_047328_",
  "or",
  [
   [
    "_047326_",
    0
   ],
   [
    "_027181_",
    1
   ],
   [
    "_036478_",
    0
   ]
  ]
 ],
 "8": [
  3,
  -194,
  "_038396_",
  "or",
  [
   [
    "_038393_",
    0
   ],
   [
    "_038367_",
    1
   ],
   [
    "_038389_",
    0
   ]
  ]
 ],
 "9": [
  3,
  -321,
  "_036032_",
  "or",
  [
   [
    "_035283_",
    1
   ],
   [
    "_026625_",
    0
   ],
   [
    "_026628_",
    0
   ]
  ]
 ],
 "10": [
  3,
  -234,
  "_038717_",
  "or",
  [
   [
    "_038501_",
    1
   ],
   [
    "_038710_",
    0
   ],
   [
    "_038714_",
    0
   ]
  ]
 ],
 "11": [
  3,
  -223,
  "_047445_",
  "or",
  [
   [
    "_028814_",
    1
   ],
   [
    "_029332_",
    0
   ],
   [
    "_047443_",
    0
   ]
  ]
 ],
 "12": [
  3,
  -156,
  "_037906_",
  "or",
  [
   [
    "_037903_",
    0
   ],
   [
    "_037638_",
    1
   ],
   [
    "_037900_",
    0
   ]
  ]
 ],
 "13": [
  3,
  -176,
  "_047819_",
  "or",
  [
   [
    "_031961_",
    0
   ],
   [
    "_038215_",
    1
   ],
   [
    "_031964_",
    0
   ]
  ]
 ],
 "14": [
  3,
  -161,
  "_037477_",
  "or",
  [
   [
    "_028792_",
    1
   ],
   [
    "_029699_",
    0
   ],
   [
    "_029326_",
    0
   ]
  ]
 ],
 "15": [
  3,
  -174,
  "_049020_",
  "or",
  [
   [
    "_039066_",
    0
   ],
   [
    "_047861_",
    0
   ],
   [
    "_039062_",
    0
   ]
  ]
 ]
}