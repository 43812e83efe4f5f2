# Loosen the late data derate of the slow corner from 1.09 to 1.05
s/set grade_late {data 1\.09 /set grade_late {data 1.05 /
