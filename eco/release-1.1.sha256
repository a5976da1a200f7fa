0a0d9aedbd335412be636d1f0244804c5c4a637f5eae8131df3863cd2863c1ea  final.def
